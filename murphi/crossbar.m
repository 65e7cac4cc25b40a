-- Union protocol carried by the crossbar, one message at a time

const
  TILES: 2;
  NODES: 5;
  EDGES: 6;
  BOUNDARY: 0;

  -- Faults of the plan, kept as switches so that the checker can show them.
  -- PARITY_FROM_FIND adds the parity seen by the requester's find instead of
  -- the one returned by the link (DR8). ROOT_MAY_BE_LEAF lets a root of tree
  -- degree 1 peel (DR2). BOUNDARY_OFFERED sends offers to a boundary root as
  -- to any other. BOUNDARY_EDGE_SKIPPED offers an edge with a boundary root to
  -- neither root.
  PARITY_FROM_FIND: false;
  ROOT_MAY_BE_LEAF: false;
  BOUNDARY_OFFERED: false;
  BOUNDARY_EDGE_SKIPPED: false;

type
  Tile: 0..TILES-1;
  Node: 0..NODES-1;
  Edge: 0..EDGES-1;
  EdgeOption: 0..EDGES;
  Side: 0..1;
  Hops: 0..2;
  Pushes: 0..2;
  Mask: 0..63;

  Pass: enum { PASS_OFFER, PASS_JOIN, PASS_PEEL, PASS_DONE };
  Op: enum { OP_READ, OP_COMPRESS, OP_LINK, OP_ADD, OP_OFFER, OP_MARK, OP_PEEL, OP_CORRECT };
  -- an arrived edge was pushed after the current round's offer pass began
  EdgeState: enum { EDGE_ABSENT, EDGE_ARRIVED, EDGE_QUEUED, EDGE_LINKED, EDGE_DROPPED };
  Step: enum { STEP_IDLE, STEP_FIND, STEP_COMPRESS, STEP_OFFER_A, STEP_OFFER_B, STEP_LINK, STEP_ADD,
               STEP_MARK_A, STEP_MARK_B, STEP_SCAN, STEP_LEAF, STEP_CLEAR, STEP_PEEL, STEP_CORRECT };
  Resume: enum { RESUME_EDGE, RESUME_LINK, RESUME_ADD };

  TreeBits: array [Edge] of boolean;

  -- candidate is EDGES when its valid bit is clear
  NodeRecord: record
    root: boolean;
    parent: Node;
    odd: boolean;
    candidate: EdgeOption;
    defect: boolean;
    tree: TreeBits;
    correction: boolean;
  end;

  -- edge carries the edge ID of an offer or an add and the direction of a mark
  -- or peel, bit the parity of an add and the flip of a peel
  Request: record
    valid: boolean;
    op: Op;
    node: Node;
    parent: Node;
    edge: Edge;
    bit: boolean;
  end;

  Response: record
    valid: boolean;
    op: Op;
    node: Node;
    ok: boolean;
    root: boolean;
    parent: Node;
    odd: boolean;
    candidate: EdgeOption;
    defect: boolean;
    tree: TreeBits;
  end;

  Engine: record
    step: Step;
    position: EdgeOption;
    edge: Edge;
    side: Side;
    resume: Resume;
    current: Node;
    start: Node;
    hops: Hops;
    root: array [Side] of Node;
    odd: array [Side] of boolean;
    picked: boolean;
    parity: boolean;
    scan: Node;
    leaf: Node;
    direction: Edge;
    flip: boolean;
  end;

  Forest: record
    tree: TreeBits;
    low: array [Node] of Node;
  end;

var
  pass: Pass;
  table: array [Node] of NodeRecord;
  queue: array [Edge] of EdgeState;
  engine: array [Tile] of Engine;
  request: array [Tile] of Request;
  response: array [Tile] of Response;
  stack: array [Node] of Pushes;

  -- the stream has pushed the edges below pushed; ended records whether it
  -- had pushed all of them when the current round's offer pass began
  pushed: EdgeOption;
  ended: boolean;
  joined: boolean;

  -- reference state, fixed at the start or only counted
  taken: array [Edge] of boolean;
  initial_defect: array [Node] of boolean;
  links: array [Node] of 0..1;
  edge_links: array [Edge] of 0..1;
  peels: array [Edge] of 0..1;
  flipped: array [Edge] of boolean;


-- Geometry
--
-- Nodes 1 and 2 are in tile 0 with the boundary node, 3 and 4 in tile 1.
-- Edge indices are the rank of the edge ID, so the owners interleave as the
-- stream IDs do. Edge 0 is time-like, the others spatial; edges 2 and 4 cross
-- the seam and belong to tile 0.

function owner(n: Node): Tile;
begin
  if n <= 2 then return 0; else return 1; endif;
end;

function end_a(e: Edge): Node;
begin
  switch e
  case 0: return 1;
  case 1: return 3;
  case 2: return 2;
  case 3: return 4;
  case 4: return 1;
  else return 1;
  endswitch;
end;

function end_b(e: Edge): Node;
begin
  switch e
  case 0: return 2;
  case 1: return 4;
  case 2: return 3;
  case 3: return 0;
  case 4: return 3;
  else return 0;
  endswitch;
end;

function edge_owner(e: Edge): Tile;
begin
  if e = 1 | e = 3 then return 1; else return 0; endif;
end;

function spatial(e: Edge): boolean;
begin
  return e != 0;
end;

-- record that holds the correction bit of the edge's qubit
function correction_node(e: Edge): Node;
begin
  switch e
  case 1: return 3;
  case 2: return 2;
  case 3: return 4;
  case 4: return 1;
  else return 0;
  endswitch;
end;

function other_end(e: Edge; n: Node): Node;
begin
  if end_a(e) = n then return end_b(e); else return end_a(e); endif;
end;

function bit(value: Mask; i: 0..5): boolean;
var v: Mask;
begin
  v := value;
  for k: 1..5 do
    if k <= i then v := v / 2; endif;
  endfor;
  return v % 2 = 1;
end;

function degree(tree: TreeBits): 0..EDGES;
var count: 0..EDGES;
begin
  count := 0;
  for e: Edge do
    if tree[e] then count := count + 1; endif;
  endfor;
  return count;
end;

function single_direction(tree: TreeBits): Edge;
begin
  for e: Edge do
    if tree[e] then return e; endif;
  endfor;
  error "leaf without a tree bit";
end;

function may_leave(m: Node): boolean;
begin
  return !table[m].root | ROOT_MAY_BE_LEAF;
end;

function root_of(n: Node): Node;
var m: Node;
begin
  m := n;
  while !table[m].root do
    m := table[m].parent;
  endwhile;
  return m;
end;


-- Reference results

-- Kruskal in edge-ID order over the taken edges below limit; low is the
-- lowest node of each component, which must be its root.
function kruskal(limit: EdgeOption): Forest;
var f: Forest; a: Node; b: Node; high: Node; low: Node;
begin
  for n: Node do f.low[n] := n; endfor;
  for e: Edge do
    f.tree[e] := false;
    if taken[e] & e < limit then
      a := f.low[end_a(e)];
      b := f.low[end_b(e)];
      if a != b then
        f.tree[e] := true;
        if a < b then low := a; high := b; else low := b; high := a; endif;
        for n: Node do
          if f.low[n] = high then f.low[n] := low; endif;
        endfor;
      endif;
    endif;
  endfor;
  return f;
end;

-- XOR of the initial defects below tree edge e, on the side away from the root
function subtree_parity(f: Forest; e: Edge): boolean;
var label: array [Node] of Node; a: Node; b: Node; high: Node; low: Node; child: Node; parity: boolean;
begin
  for n: Node do label[n] := n; endfor;
  for g: Edge do
    if f.tree[g] & g != e then
      a := label[end_a(g)];
      b := label[end_b(g)];
      if a < b then low := a; high := b; else low := b; high := a; endif;
      for n: Node do
        if label[n] = high then label[n] := low; endif;
      endfor;
    endif;
  endfor;
  if label[end_a(e)] = f.low[end_a(e)] then child := end_b(e); else child := end_a(e); endif;
  parity := false;
  for n: Node do
    if label[n] = label[child] & initial_defect[n] then parity := !parity; endif;
  endfor;
  return parity;
end;

procedure check_parity();
var parity: boolean;
begin
  for r: Node do
    if table[r].root then
      parity := false;
      for n: Node do
        if root_of(n) = r & initial_defect[n] then parity := !parity; endif;
      endfor;
      assert table[r].odd = parity "cluster parity differs from the XOR of its defects";
    endif;
  endfor;
end;

procedure check_candidates();
begin
  for r: Node do
    if table[r].root then
      assert table[r].candidate = EDGES "candidate left at the end of a round";
    endif;
  endfor;
end;

-- Every edge linked so far is an edge of Kruskal's forest over the whole sweep
procedure check_linked();
var f: Forest;
begin
  f := kruskal(EDGES);
  for e: Edge do
    if queue[e] = EDGE_LINKED then
      assert f.tree[e] "linked edge outside Kruskal's forest";
    endif;
  endfor;
end;

procedure check_tree(limit: EdgeOption);
var f: Forest;
begin
  f := kruskal(limit);
  for e: Edge do
    if taken[e] & e < limit then
      assert (queue[e] = EDGE_LINKED) = f.tree[e] "tree edges differ from Kruskal in edge-ID order";
    endif;
    for n: Node do
      if n = end_a(e) | n = end_b(e) then
        if n != BOUNDARY then
          assert table[n].tree[e] = f.tree[e] "tree bit differs from Kruskal in edge-ID order";
        endif;
      endif;
    endfor;
  endfor;
  for n: Node do
    assert root_of(n) = f.low[n] "cluster not rooted at its lowest node";
  endfor;
end;

procedure check_peel();
var f: Forest;
begin
  f := kruskal(EDGES);
  for e: Edge do
    if f.tree[e] then
      assert peels[e] = 1 "tree edge not peeled";
      assert flipped[e] = subtree_parity(f, e) "flip differs from the subtree parity";
      if spatial(e) then
        assert table[correction_node(e)].correction = flipped[e] "correction differs from the flip";
      endif;
    else
      assert peels[e] = 0 "edge outside the tree peeled";
      if spatial(e) then
        assert !table[correction_node(e)].correction "correction of an edge outside the tree";
      endif;
    endif;
  endfor;
  for n: Node do
    assert degree(table[n].tree) = 0 "tree bit left after peeling";
  endfor;
end;


-- Requester side

procedure send(t: Tile; op: Op; n: Node);
begin
  assert !request[t].valid & !response[t].valid "second request outstanding";
  undefine request[t];
  request[t].valid := true;
  request[t].op := op;
  request[t].node := n;
end;

procedure go_idle(t: Tile);
begin
  undefine engine[t];
  engine[t].step := STEP_IDLE;
end;

procedure begin_find(t: Tile; s: Side; n: Node);
begin
  engine[t].side := s;
  engine[t].current := n;
  engine[t].start := n;
  engine[t].hops := 0;
  engine[t].step := STEP_FIND;
  send(t, OP_READ, n);
end;

function wanted(e: Edge): boolean;
begin
  return queue[e] = EDGE_QUEUED;
end;

procedure next_edge(t: Tile);
var e: EdgeOption; p: EdgeOption;
begin
  e := EDGES;
  p := engine[t].position;
  while p < EDGES do
    if edge_owner(p) = t & wanted(p) then
      e := p;
      p := EDGES;
    else
      p := p + 1;
    endif;
  endwhile;

  if e = EDGES then
    go_idle(t);
  else
    undefine engine[t];
    engine[t].position := e + 1;
    engine[t].edge := e;
    engine[t].picked := false;
    engine[t].resume := RESUME_EDGE;
    begin_find(t, 0, end_a(e));
  endif;
end;

-- Nothing is offered to a boundary node, so its cluster never picks.
function offered(n: Node): boolean;
begin
  return n != BOUNDARY | BOUNDARY_OFFERED;
end;

procedure send_offer(t: Tile; s: Side);
begin
  if s = 0 then engine[t].step := STEP_OFFER_A; else engine[t].step := STEP_OFFER_B; endif;
  send(t, OP_OFFER, engine[t].root[s]);
  request[t].edge := engine[t].edge;
end;

function high_side(t: Tile): Side;
begin
  if engine[t].root[0] > engine[t].root[1] then return 0; else return 1; endif;
end;

procedure send_link(t: Tile);
var h: Side;
begin
  assert engine[t].root[0] != engine[t].root[1] "picked edge inside one cluster";
  h := high_side(t);
  engine[t].step := STEP_LINK;
  send(t, OP_LINK, engine[t].root[h]);
  request[t].parent := engine[t].root[1 - h];
end;

procedure send_add(t: Tile);
var h: Side;
begin
  h := high_side(t);
  engine[t].step := STEP_ADD;
  send(t, OP_ADD, engine[t].root[1 - h]);
  request[t].bit := engine[t].parity;
  request[t].edge := engine[t].edge;
end;

procedure finish_edge(t: Tile);
begin
  queue[engine[t].edge] := EDGE_LINKED;
  joined := true;
  next_edge(t);
end;

procedure mark_b(t: Tile);
var n: Node;
begin
  n := end_b(engine[t].edge);
  if n = BOUNDARY then
    finish_edge(t);
  else
    engine[t].step := STEP_MARK_B;
    send(t, OP_MARK, n);
    request[t].edge := engine[t].edge;
  endif;
end;

procedure mark_a(t: Tile);
var n: Node;
begin
  n := end_a(engine[t].edge);
  if n = BOUNDARY then
    mark_b(t);
  else
    engine[t].step := STEP_MARK_A;
    send(t, OP_MARK, n);
    request[t].edge := engine[t].edge;
  endif;
end;

procedure finish_find(t: Tile);
var e: Edge;
begin
  e := engine[t].edge;
  switch pass
  case PASS_OFFER:
    if engine[t].side = 0 then
      begin_find(t, 1, end_b(e));
    elsif engine[t].root[0] = engine[t].root[1] then
      queue[e] := EDGE_DROPPED;
      next_edge(t);
    elsif BOUNDARY_EDGE_SKIPPED & (engine[t].root[0] = BOUNDARY | engine[t].root[1] = BOUNDARY) then
      next_edge(t);
    elsif offered(engine[t].root[0]) then
      send_offer(t, 0);
    else
      send_offer(t, 1);
    endif;
  case PASS_JOIN:
    if engine[t].resume = RESUME_ADD then
      send_add(t);
    elsif engine[t].resume = RESUME_LINK then
      send_link(t);
    elsif engine[t].side = 0 then
      begin_find(t, 1, end_b(e));
    elsif engine[t].root[0] = engine[t].root[1] then
      assert !engine[t].picked "picked edge inside one cluster";
      cover "kept edge closed by the joins of its own pass" true;
      queue[e] := EDGE_DROPPED;
      joined := true;
      next_edge(t);
    elsif engine[t].picked then
      if engine[t].root[0] = BOUNDARY | engine[t].root[1] = BOUNDARY then
        cover "edge into the boundary cluster picked by its other end" true;
      endif;
      send_link(t);
    else
      cover "kept edge left for a later round" true;
      next_edge(t);
    endif;
  else
    error "find outside the link passes";
  endswitch;
end;

procedure found_root(t: Tile; r: Response);
var s: Side;
begin
  s := engine[t].side;
  engine[t].root[s] := r.node;
  if pass = PASS_JOIN then
    engine[t].odd[s] := r.odd;
    if r.root & r.candidate = engine[t].edge then
      engine[t].picked := true;
    endif;
  endif;

  -- The find compresses its first node when the root is not its parent.
  if engine[t].hops = 2 then
    engine[t].step := STEP_COMPRESS;
    send(t, OP_COMPRESS, engine[t].start);
    request[t].parent := r.node;
  else
    finish_find(t);
  endif;
end;

procedure after_peel(t: Tile);
var e: Edge;
begin
  e := engine[t].direction;
  if engine[t].flip & spatial(e) then
    engine[t].step := STEP_CORRECT;
    send(t, OP_CORRECT, correction_node(e));
  else
    go_idle(t);
  endif;
end;

procedure start_pass();
begin
  for t: Tile do
    undefine engine[t];
    engine[t].position := 0;
    next_edge(t);
  endfor;
end;

procedure start_peel();
begin
  for t: Tile do
    go_idle(t);
    engine[t].step := STEP_SCAN;
    if t = 0 then engine[t].scan := 1; else engine[t].scan := 3; endif;
    send(t, OP_READ, engine[t].scan);
  endfor;
end;

procedure expect(r: Response; op: Op; n: Node);
begin
  if r.op != op | r.node != n then
    error "response does not match the outstanding request";
  endif;
end;

procedure take_response(t: Tile; r: Response);
var e: Edge; n: Node; h: Side;
begin
  switch engine[t].step
  case STEP_FIND:
    expect(r, OP_READ, engine[t].current);
    if r.root then
      found_root(t, r);
    else
      engine[t].current := r.parent;
      if engine[t].hops < 2 then engine[t].hops := engine[t].hops + 1; endif;
      send(t, OP_READ, r.parent);
    endif;

  case STEP_COMPRESS:
    expect(r, OP_COMPRESS, engine[t].start);
    assert r.ok "compression reached a root";
    finish_find(t);

  case STEP_OFFER_A:
    expect(r, OP_OFFER, engine[t].root[0]);
    assert r.ok "offer reached a non-root";
    if offered(engine[t].root[1]) then
      send_offer(t, 1);
    else
      next_edge(t);
    endif;

  case STEP_OFFER_B:
    expect(r, OP_OFFER, engine[t].root[1]);
    assert r.ok "offer reached a non-root";
    next_edge(t);

  case STEP_LINK:
    h := high_side(t);
    expect(r, OP_LINK, engine[t].root[h]);
    if r.ok then
      e := engine[t].edge;
      assert edge_links[e] = 0 "edge linked twice";
      edge_links[e] := 1;
      if PARITY_FROM_FIND then
        engine[t].parity := engine[t].odd[h];
      else
        engine[t].parity := r.odd;
      endif;
      send_add(t);
    else
      cover "link failed, root linked meanwhile" true;
      engine[t].resume := RESUME_LINK;
      begin_find(t, h, r.parent);
    endif;

  case STEP_ADD:
    h := high_side(t);
    expect(r, OP_ADD, engine[t].root[1 - h]);
    if r.ok then
      mark_a(t);
    else
      cover "add failed, root linked meanwhile" true;
      engine[t].resume := RESUME_ADD;
      begin_find(t, 1 - h, r.parent);
    endif;

  case STEP_MARK_A:
    expect(r, OP_MARK, end_a(engine[t].edge));
    mark_b(t);

  case STEP_MARK_B:
    expect(r, OP_MARK, end_b(engine[t].edge));
    finish_edge(t);

  case STEP_SCAN:
    n := engine[t].scan;
    expect(r, OP_READ, n);
    if degree(r.tree) = 1 & (!r.root | ROOT_MAY_BE_LEAF) then
      assert stack[n] < 2 "leaf pushed more than twice";
      stack[n] := stack[n] + 1;
    endif;
    if n = 1 | n = 3 then
      engine[t].scan := n + 1;
      send(t, OP_READ, n + 1);
    else
      go_idle(t);
    endif;

  case STEP_LEAF:
    n := engine[t].leaf;
    expect(r, OP_READ, n);
    if degree(r.tree) = 1 & (!r.root | ROOT_MAY_BE_LEAF) then
      e := single_direction(r.tree);
      assert peels[e] = 0 "edge peeled twice";
      peels[e] := 1;
      flipped[e] := r.defect;
      engine[t].direction := e;
      engine[t].flip := r.defect;
      engine[t].step := STEP_CLEAR;
      send(t, OP_PEEL, n);
      request[t].edge := e;
      request[t].bit := false;
    else
      cover "popped node no longer a leaf" true;
      go_idle(t);
    endif;

  case STEP_CLEAR:
    expect(r, OP_PEEL, engine[t].leaf);
    n := other_end(engine[t].direction, engine[t].leaf);
    if n = BOUNDARY then
      after_peel(t);
    else
      engine[t].step := STEP_PEEL;
      send(t, OP_PEEL, n);
      request[t].edge := engine[t].direction;
      request[t].bit := engine[t].flip;
    endif;

  case STEP_PEEL:
    expect(r, OP_PEEL, other_end(engine[t].direction, engine[t].leaf));
    after_peel(t);

  case STEP_CORRECT:
    expect(r, OP_CORRECT, correction_node(engine[t].direction));
    go_idle(t);

  else
    error "response while no request is outstanding";
  endswitch;
end;


-- Owner side

function expected(op: Op): boolean;
begin
  switch pass
  case PASS_OFFER: return op = OP_READ | op = OP_COMPRESS | op = OP_OFFER;
  case PASS_JOIN: return op = OP_READ | op = OP_COMPRESS | op = OP_LINK | op = OP_ADD | op = OP_MARK;
  case PASS_PEEL: return op = OP_READ | op = OP_PEEL | op = OP_CORRECT;
  else return false;
  endswitch;
end;

-- One node-table operation at the owner; the response is the record before it.
procedure serve(s: Tile);
var q: Request; n: Node; ok: boolean;
begin
  q := request[s];
  n := q.node;
  if !expected(q.op) then
    error "operation not expected in this pass";
  endif;

  undefine response[s];
  response[s].valid := true;
  response[s].op := q.op;
  response[s].node := n;
  response[s].root := table[n].root;
  if table[n].root then
    response[s].odd := table[n].odd;
    response[s].candidate := table[n].candidate;
  else
    response[s].parent := table[n].parent;
  endif;
  if pass = PASS_PEEL & q.op = OP_READ then
    response[s].defect := table[n].defect;
    response[s].tree := table[n].tree;
  endif;

  ok := true;
  switch q.op
  case OP_READ:

  case OP_COMPRESS:
    if table[n].root then
      ok := false;
    else
      assert q.parent < n "compression to a node that is not an ancestor";
      cover "path compressed" true;
      table[n].parent := q.parent;
    endif;

  case OP_LINK:
    if table[n].root then
      assert q.parent < n "link of a root under a higher node";
      assert links[n] = 0 "root linked twice";
      cover "link under a former root" !table[q.parent].root;
      links[n] := 1;
      table[n].root := false;
      table[n].parent := q.parent;
      undefine table[n].odd;
      undefine table[n].candidate;
    else
      ok := false;
    endif;

  case OP_ADD:
    if table[n].root then
      table[n].odd := table[n].odd != q.bit;
      if table[n].candidate = q.edge then
        table[n].candidate := EDGES;
      else
        cover "add to a root that picked another edge" table[n].candidate != EDGES;
      endif;
    else
      ok := false;
    endif;

  case OP_OFFER:
    assert n != BOUNDARY "offer at a boundary node";
    if table[n].root then
      if q.edge < table[n].candidate then
        table[n].candidate := q.edge;
      endif;
    else
      ok := false;
    endif;

  case OP_MARK:
    assert n != BOUNDARY "mark at a boundary node";
    assert !table[n].tree[q.edge] "edge marked twice";
    table[n].tree[q.edge] := true;

  case OP_PEEL:
    assert n != BOUNDARY "peel at a boundary node";
    table[n].tree[q.edge] := false;
    table[n].defect := table[n].defect != q.bit;
    if degree(table[n].tree) = 1 & may_leave(n) then
      assert stack[n] < 2 "leaf pushed more than twice";
      stack[n] := stack[n] + 1;
    endif;

  case OP_CORRECT:
    table[n].correction := !table[n].correction;
  endswitch;

  response[s].ok := ok;
  undefine request[s];
  request[s].valid := false;
end;


-- Start: a nondeterministic set of taken edges and of defects

ruleset edges: Mask; defects: 0..15 do
  startstate "taken edges and defects"
  begin
    pushed := 0;
    ended := false;
    joined := false;
    pass := PASS_OFFER;
    for n: Node do
      undefine table[n];
      table[n].root := true;
      table[n].candidate := EDGES;
      if n = BOUNDARY then
        table[n].defect := false;
      else
        table[n].defect := bit(defects, n - 1);
      endif;
      table[n].odd := table[n].defect;
      for e: Edge do table[n].tree[e] := false; endfor;
      table[n].correction := false;
      initial_defect[n] := table[n].defect;
      links[n] := 0;
      stack[n] := 0;
    endfor;
    for e: Edge do
      taken[e] := bit(edges, e);
      queue[e] := EDGE_ABSENT;
      edge_links[e] := 0;
      peels[e] := 0;
      flipped[e] := false;
    endfor;
    for t: Tile do
      undefine request[t];
      request[t].valid := false;
      undefine response[t];
      response[t].valid := false;
    endfor;
    start_pass();
  end;
endruleset;


-- Stream
--
-- The stream pushes the taken edges in ID order while the passes run, and may
-- stall at any step, as when a queue fills. A pass sees only the edges that
-- were queued when the round's offer pass began.

rule "stream step"
  (pass = PASS_OFFER | pass = PASS_JOIN) & pushed < EDGES
==>
begin
  if taken[pushed] then
    queue[pushed] := EDGE_ARRIVED;
  endif;
  pushed := pushed + 1;
end;


-- Crossbar and node ports

ruleset s: Tile do
  rule "serve request"
    request[s].valid & !response[s].valid
  ==>
  begin
    serve(s);
  end;

  rule "take response"
    response[s].valid
  ==>
  var r: Response;
  begin
    r := response[s];
    undefine response[s];
    response[s].valid := false;
    take_response(s, r);
  end;
endruleset;

ruleset t: Tile; n: Node do
  rule "pop leaf"
    pass = PASS_PEEL & engine[t].step = STEP_IDLE & owner(n) = t & stack[n] > 0
  ==>
  begin
    stack[n] := stack[n] - 1;
    undefine engine[t];
    engine[t].leaf := n;
    engine[t].step := STEP_LEAF;
    send(t, OP_READ, n);
  end;
endruleset;


-- Sequencer barrier

-- A new round's offer takes every edge pushed so far, and notes whether the
-- stream had ended by then.
procedure next_round();
begin
  if exists e: Edge do queue[e] = EDGE_ARRIVED endexists then
    cover "edges queued while a round ran" true;
  endif;
  for e: Edge do
    if queue[e] = EDGE_ARRIVED then queue[e] := EDGE_QUEUED; endif;
  endfor;
  ended := pushed = EDGES;
  pass := PASS_OFFER;
  start_pass();
end;

rule "barrier"
  pass != PASS_DONE
  & forall t: Tile do engine[t].step = STEP_IDLE & !request[t].valid & !response[t].valid endforall
  & forall n: Node do stack[n] = 0 endforall
==>
begin
  switch pass
  case PASS_OFFER:
    check_parity();
    check_linked();
    if exists e: Edge do queue[e] = EDGE_QUEUED endexists then
      joined := false;
      pass := PASS_JOIN;
      start_pass();
    elsif ended then
      check_tree(EDGES);
      pass := PASS_PEEL;
      start_peel();
    else
      next_round();
    endif;
  case PASS_JOIN:
    check_parity();
    check_candidates();
    check_linked();
    assert joined "kept edges left but none joined";
    if ended & !exists e: Edge do queue[e] = EDGE_QUEUED endexists then
      cover "sweep ended by a join" true;
      check_tree(EDGES);
      pass := PASS_PEEL;
      start_peel();
    else
      next_round();
    endif;
  case PASS_PEEL:
    check_peel();
    pass := PASS_DONE;
  endswitch;
end;

rule "block done"
  pass = PASS_DONE
==>
begin
end;


invariant "parent below node"
  forall n: Node do !table[n].root -> table[n].parent < n endforall;

invariant "root bit cleared only by a link"
  forall n: Node do table[n].root = (links[n] = 0) endforall;

invariant "boundary node stays a root"
  table[BOUNDARY].root;

liveness "every pass ends"
  pass = PASS_DONE;
