-- Node-table port of one tile, cycle by cycle

const
  SERVED: 3;
  LOCAL: 3;

  -- SPACING_DROPPED lets the crossbar issue in the cycle after a writing
  -- operation (DR3). The served read then meets the previous write at the
  -- port in cycle 4 of the earlier request. WRITE_FIRST chooses who yields:
  -- false keeps the read in its cycle and defers the write to a one-word
  -- buffer, true lets the write go first and holds the read for a cycle.
  SPACING_DROPPED: false;
  WRITE_FIRST: false;

type
  -- records 0 and 1 share word 0, record 2 sits in word 1
  Target: 0..2;
  WordIndex: 0..1;
  Value: 0..SERVED+LOCAL;
  Stage: 0..7;
  Age: 0..15;
  WordData: array [0..1] of Value;

  -- choice 0 is none, 1 to 3 a read of record choice-1, 4 to 6 a write of record choice-4
  Choice: 0..6;

  Slot: record
    valid: boolean;
    write: boolean;
    target: Target;
    age: Age;
    data: WordData;
  end;

  Buffer: record
    valid: boolean;
    word: WordIndex;
    data: WordData;
  end;

  LocalStep: enum { LOCAL_IDLE, LOCAL_WRITE };

  LocalOp: record
    step: LocalStep;
    target: Target;
    data: WordData;
  end;

var
  memory: array [Target] of Value;
  reference: array [Target] of Value;
  stage: array [Stage] of Slot;
  deferred: Buffer;
  local: LocalOp;
  served_left: 0..SERVED;
  local_left: 0..LOCAL;


function word_of(r: Target): WordIndex;
begin
  if r = 2 then return 1; else return 0; endif;
end;

function records_in(w: WordIndex): 1..2;
begin
  if w = 0 then return 2; else return 1; endif;
end;

function first_record(w: WordIndex): Target;
begin
  if w = 0 then return 0; else return 2; endif;
end;

-- Read of a whole word. Entry 1 stays undefined for word 1.
function read_word(w: WordIndex): WordData;
var d: WordData;
begin
  undefine d;
  for i: 0..1 do
    if i < records_in(w) then d[i] := memory[first_record(w) + i]; endif;
  endfor;
  return d;
end;

procedure check_read(w: WordIndex; d: WordData);
begin
  for i: 0..1 do
    if i < records_in(w) then
      assert d[i] = reference[first_record(w) + i] "read misses the last write to its word";
    endif;
  endfor;
end;

-- No write mask, so a write puts back every record of the word it read.
procedure write_word(w: WordIndex; d: WordData);
begin
  for i: 0..1 do
    if i < records_in(w) then memory[first_record(w) + i] := d[i]; endif;
  endfor;
end;

function modified(r: Target; d: WordData): WordData;
var m: WordData;
begin
  m := d;
  m[r - first_record(word_of(r))] := d[r - first_record(word_of(r))] + 1;
  return m;
end;

function served_write_now(): boolean;
begin
  return stage[4].valid & stage[4].write;
end;

-- The read of stage 3 yields to the write of stage 4 only when both meet.
function read_held(): boolean;
begin
  return WRITE_FIRST & stage[3].valid & served_write_now();
end;

-- A local operation reads in a cycle where no served access or deferred
-- write uses the port. One that writes also needs the next cycle, which is
-- known from the tile port input register (stage 2).
function local_may_start(write: boolean): boolean;
begin
  return local.step = LOCAL_IDLE
       & !stage[3].valid
       & !served_write_now()
       & !deferred.valid
       & (!write | !stage[2].valid);
end;

function idle(): boolean;
begin
  return served_left = 0 & local_left = 0 & local.step = LOCAL_IDLE & !deferred.valid
       & forall s: Stage do !stage[s].valid endforall;
end;

procedure clear_slot(s: Stage);
begin
  undefine stage[s];
  stage[s].valid := false;
end;


startstate
begin
  for r: Target do
    memory[r] := 0;
    reference[r] := 0;
  endfor;
  for s: Stage do clear_slot(s); endfor;
  undefine deferred;
  deferred.valid := false;
  undefine local;
  local.step := LOCAL_IDLE;
  served_left := SERVED;
  local_left := LOCAL;
end;


ruleset issue: Choice; start: Choice do
  rule "cycle"
    (issue = 0 | served_left > 0 & !read_held()
                 & (SPACING_DROPPED | !(stage[0].valid & stage[0].write)))
    & (start = 0 | local_left > 0 & local_may_start(start >= 4))
  ==>
  var w: WordIndex; d: WordData; hold: boolean; used: 0..5;
  begin
    hold := read_held();
    used := 0;

    -- Served read, cycle 3
    if stage[3].valid & !hold then
      used := used + 1;
      w := word_of(stage[3].target);
      d := read_word(w);
      check_read(w, d);
      if stage[5].valid then
        cover "served read two cycles after a served write to its word"
          stage[5].write & word_of(stage[5].target) = w;
      endif;
      if stage[3].write then
        reference[stage[3].target] := reference[stage[3].target] + 1;
      endif;
      stage[3].data := d;
    endif;

    -- Served write, cycle 4
    if served_write_now() then
      w := word_of(stage[4].target);
      d := modified(stage[4].target, stage[4].data);
      if stage[3].valid & !hold then
        assert SPACING_DROPPED "served read and write meet at the port";
        deferred.valid := true;
        deferred.word := w;
        deferred.data := d;
      else
        used := used + 1;
        write_word(w, d);
      endif;
    elsif deferred.valid & !stage[3].valid then
      used := used + 1;
      write_word(deferred.word, deferred.data);
      undefine deferred;
      deferred.valid := false;
    endif;

    -- Local write, the cycle after its read
    if local.step = LOCAL_WRITE then
      used := used + 1;
      write_word(word_of(local.target), modified(local.target, local.data));
      undefine local;
      local.step := LOCAL_IDLE;
    endif;

    -- Local read
    if start != 0 then
      used := used + 1;
      local_left := local_left - 1;
      undefine local;
      if start >= 4 then local.target := start - 4; else local.target := start - 1; endif;
      w := word_of(local.target);
      d := read_word(w);
      check_read(w, d);
      cover "local read-modify-write between served accesses"
        start >= 4 & stage[1].valid & stage[5].valid;
      if start >= 4 then
        reference[local.target] := reference[local.target] + 1;
        local.step := LOCAL_WRITE;
        local.data := d;
      else
        local.step := LOCAL_IDLE;
      endif;
    endif;

    assert used <= 1 "two accesses at the node-table port in one cycle";

    -- Pipeline advance
    for s: Stage do
      if stage[s].valid then stage[s].age := stage[s].age + 1; endif;
    endfor;
    stage[7] := stage[6];
    stage[6] := stage[5];
    stage[5] := stage[4];
    undefine stage[5].data;
    if hold then
      clear_slot(4);
    else
      stage[4] := stage[3];
      stage[3] := stage[2];
      stage[2] := stage[1];
      stage[1] := stage[0];
      clear_slot(0);
      if issue != 0 then
        served_left := served_left - 1;
        stage[0].valid := true;
        stage[0].age := 0;
        if issue >= 4 then
          stage[0].write := true;
          stage[0].target := issue - 4;
        else
          stage[0].write := false;
          stage[0].target := issue - 1;
        endif;
      endif;
    endif;
    if stage[4].valid then
      if !stage[4].write then undefine stage[4].data; endif;
    endif;

    if stage[7].valid then
      assert stage[7].age = 7 "served latency is not 7 cycles";
    endif;
  end;
endruleset;

rule "port idle"
  idle()
==>
begin
end;


invariant "no write is lost"
  idle() -> forall r: Target do memory[r] = reference[r] endforall;

liveness "every operation completes"
  idle();
