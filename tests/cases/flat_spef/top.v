// Hand-written top netlist of the flat_spef cases: the tile's z bus goes to top nets without wire
module top (in,
    y_top);
 input in;
 output y_top;

 wire \w/x ;
 wire \zt[1] ;
 wire \zt[0] ;

 INVx1_ASAP7_75t_R \g[0].s/_9_  (.A(in),
    .Y(\w/x ));
 qdec_tile u_tile_0 (.a(\w/x ),
    .y(y_top),
    .z({\zt[1] ,
    \zt[0] }));
endmodule
