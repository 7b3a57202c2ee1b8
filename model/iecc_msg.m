-- =============================================================================
-- iecc_msg.m: check-cache and RMW protocol, message level
-- =============================================================================

const
  FIX_FETCH_RULE        : true;
  FIX_READ_BLOCKS_WRITE : true;
  FIX_HOLD_TO_CHECK     : true;
  FIX_RMW_PIN           : true;
  FIX_WRITE_PIN         : true;
  FIX_FILL_MASK         : true;
  FIX_FORWARD_DIRTY     : true;
  FIX_WRITEBACK_MASK    : true;
  FIX_FLUSH_WAITS_FILL  : true;
  FIX_FLUSH_BEFORE_RESET: true;

  DATA_GRANULES : 4;
  CHECK_GRANULES: 3;
  CHECK_BYTES   : 2;
  WAYS          : 2;
  CREDITS       : 2;
  REQ_DEPTH     : 1;
  TRACK_DEPTH   : 3;
  CMD_DEPTH     : 3;
  SEQ_COUNT     : 4;
  REQUESTS      : 4;

type
  granule_t : 0..DATA_GRANULES-1;
  cgran_t   : 0..CHECK_GRANULES-1;
  cbyte_t   : 0..CHECK_BYTES-1;
  way_t     : 0..WAYS-1;
  way_opt_t : 0..WAYS;
  value_t   : 0..1;
  seq_t     : 0..SEQ_COUNT-1;
  budget_t  : 0..REQUESTS;
  credit_t  : 0..CREDITS;
  rq_index_t: 0..REQ_DEPTH-1;
  rq_count_t: 0..REQ_DEPTH;
  tr_index_t: 0..TRACK_DEPTH-1;
  tr_count_t: 0..TRACK_DEPTH;
  cq_index_t: 0..CMD_DEPTH-1;
  cq_count_t: 0..CMD_DEPTH;

  op_t   : enum { OP_READ, OP_WRITE, OP_PARTIAL };
  phase_t: enum { PH_DATA, PH_RETURNED, PH_MERGED, PH_CHECK };
  cmd_t  : enum { DS_DATA_RD, DS_CHECK_RD, DS_DATA_WR, DS_CHECK_WB };

  bytes_t: array [cbyte_t] of value_t;
  mask_t : array [cbyte_t] of boolean;

  request_t: record
    op     : op_t;
    granule: granule_t;
    value  : value_t;
    seq    : seq_t;
  end;

  track_t: record
    op       : op_t;
    granule  : granule_t;
    way      : way_t;
    value    : value_t;
    seq      : seq_t;
    phase    : phase_t;
    wait_fill: boolean;
    data     : value_t;
    has_check: boolean;
    check    : value_t;
  end;

  command_t: record
    kind   : cmd_t;
    granule: granule_t;
    cgran  : cgran_t;
    value  : value_t;
    bytes  : bytes_t;
    mask   : mask_t;
  end;

  entry_t: record
    valid  : boolean;
    tag    : cgran_t;
    filled : boolean;
    pending: boolean;
    dirty  : mask_t;
    bytes  : bytes_t;
  end;

  response_t: record
    valid  : boolean;
    granule: granule_t;
    value  : value_t;
    seq    : seq_t;
  end;

var
  budget    : budget_t;
  ref_data  : array [granule_t] of value_t;
  accept_seq: seq_t;
  return_seq: seq_t;

  rq      : array [rq_index_t] of request_t;
  rq_count: rq_count_t;

  track      : array [tr_index_t] of track_t;
  track_count: tr_count_t;
  credits    : credit_t;
  cache      : array [way_t] of entry_t;
  flush_busy : boolean;

  cq      : array [cq_index_t] of command_t;
  cq_count: cq_count_t;

  dram_data : array [granule_t] of value_t;
  dram_check: array [cgran_t] of bytes_t;

  rsp: response_t;

-- =============================================================================
-- Address map
-- =============================================================================

function cgran_of(g: granule_t): cgran_t;
begin
  if g < 2 then return 0; else return g - 1; endif;
end;

function cbyte_of(g: granule_t): cbyte_t;
begin
  if g < 2 then return g; else return 0; endif;
end;

function hit_way(c: cgran_t): way_opt_t;
begin
  for w: way_t do
    if cache[w].valid & cache[w].tag = c then return w; endif;
  endfor;
  return WAYS;
end;

-- =============================================================================
-- Tables
-- =============================================================================

function pin_holds(i: tr_index_t): boolean;
begin
  switch track[i].op
  case OP_READ   : return true;
  case OP_PARTIAL: return FIX_RMW_PIN | track[i].phase = PH_DATA;
  case OP_WRITE  : return FIX_WRITE_PIN;
  endswitch;
end;

function pinned(w: way_t): boolean;
begin
  for i: tr_index_t do
    if i < track_count & track[i].way = w & pin_holds(i) then return true; endif;
  endfor;
  return false;
end;

-- A write or RMW holds back every later request to its granule. A read holds
-- back only whole-word writes, whose check bytes can land before the read
-- decodes. Pins of other granules hold no hit back.
function blocked(r: request_t): boolean;
begin
  for i: tr_index_t do
    if i < track_count & track[i].granule = r.granule then
      if track[i].op != OP_READ & (FIX_HOLD_TO_CHECK | track[i].phase != PH_CHECK) then
        return true;
      endif;
      if track[i].op = OP_READ & r.op = OP_WRITE & FIX_READ_BLOCKS_WRITE then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function writes_in_progress(): boolean;
begin
  for i: tr_index_t do
    if i < track_count & track[i].op != OP_READ then return true; endif;
  endfor;
  return false;
end;

function write_to(g: granule_t): boolean;
begin
  for i: tr_index_t do
    if i < track_count & track[i].op != OP_READ & track[i].granule = g then return true; endif;
  endfor;
  return false;
end;

function any_dirty(w: way_t): boolean;
begin
  return cache[w].valid & exists b: cbyte_t do cache[w].dirty[b] endexists;
end;

function needs_fetch(w: way_t; b: cbyte_t): boolean;
begin
  if !FIX_FETCH_RULE then return false; endif;
  return !(cache[w].filled | cache[w].dirty[b] | cache[w].pending);
end;

procedure push_command(c: command_t);
begin
  cq[cq_count] := c;
  cq_count := cq_count + 1;
end;

procedure pop_request();
begin
  for i: rq_index_t do
    if i + 1 < rq_count then rq[i] := rq[i + 1]; endif;
  endfor;
  rq_count := rq_count - 1;
  undefine rq[rq_count];
end;

procedure remove_track(k: tr_index_t);
begin
  for i: tr_index_t do
    if i >= k & i + 1 < track_count then track[i] := track[i + 1]; endif;
  endfor;
  track_count := track_count - 1;
  undefine track[track_count];
end;

procedure copy_byte(var dst: value_t; src: value_t);
begin
  if isundefined(src) then undefine dst; else dst := src; endif;
end;

-- Write back dirty bytes only, so bytes never filled stay as DRAM holds them.
procedure write_back(w: way_t);
var c: command_t;
begin
  undefine c;
  c.kind := DS_CHECK_WB;
  c.cgran := cache[w].tag;
  for b: cbyte_t do
    c.mask[b] := cache[w].dirty[b] | !FIX_WRITEBACK_MASK;
    if c.mask[b] then copy_byte(c.bytes[b], cache[w].bytes[b]); endif;
  endfor;
  push_command(c);
end;

-- =============================================================================
-- Upstream requester
-- =============================================================================

ruleset g: granule_t do
  rule "accept read"
    rq_count < REQ_DEPTH & budget > 0
  ==>
  begin
    rq[rq_count].op := OP_READ;
    rq[rq_count].granule := g;
    rq[rq_count].value := ref_data[g];
    rq[rq_count].seq := accept_seq;
    rq_count := rq_count + 1;
    budget := budget - 1;
    accept_seq := (accept_seq + 1) % SEQ_COUNT;
  end;

  rule "accept partial write"
    rq_count < REQ_DEPTH & budget > 0 & g < 2
  ==>
  begin
    rq[rq_count].op := OP_PARTIAL;
    rq[rq_count].granule := g;
    rq[rq_count].value := ref_data[g];
    rq_count := rq_count + 1;
    budget := budget - 1;
    ref_data[g] := 1 - ref_data[g];
  end;
endruleset;

ruleset g: granule_t; v: value_t do
  rule "accept whole-word write"
    rq_count < REQ_DEPTH & budget > 0 & g < 2
  ==>
  begin
    rq[rq_count].op := OP_WRITE;
    rq[rq_count].granule := g;
    rq[rq_count].value := v;
    rq_count := rq_count + 1;
    budget := budget - 1;
    ref_data[g] := v;
  end;
endruleset;

rule "take read return"
  rsp.valid
==>
begin
  assert rsp.seq = return_seq "read returned out of order";
  return_seq := (return_seq + 1) % SEQ_COUNT;
  credits := credits + 1;
  undefine rsp;
  rsp.valid := false;
end;

-- =============================================================================
-- Scheduler
-- =============================================================================

-- A hit must use its own way. A miss names its victim, which must be unpinned.
ruleset w: way_t do
  rule "issue request"
    rq_count > 0 & !flush_busy & track_count < TRACK_DEPTH & !blocked(rq[0]) &
    (rq[0].op = OP_WRITE | credits > 0) &
    (hit_way(cgran_of(rq[0].granule)) = w |
     (hit_way(cgran_of(rq[0].granule)) = WAYS & !pinned(w)))
  ==>
  var r: request_t;
      c: cgran_t;
      b: cbyte_t;
      hit: boolean;
      fetch: boolean;
      evict: boolean;
      needed: 0..CMD_DEPTH;
      cmd: command_t;
  begin
    r := rq[0];
    c := cgran_of(r.granule);
    b := cbyte_of(r.granule);
    hit := hit_way(c) = w;
    evict := !hit & any_dirty(w);
    if hit then
      fetch := r.op != OP_WRITE & needs_fetch(w, b);
    else
      fetch := r.op != OP_WRITE;
    endif;

    needed := 1;
    if evict then needed := needed + 1; endif;
    if fetch then needed := needed + 1; endif;

    if cq_count + needed <= CMD_DEPTH then
      -- victim
      if evict then write_back(w); endif;
      if !hit then
        undefine cache[w];
        cache[w].valid := true;
        cache[w].tag := c;
        cache[w].filled := false;
        cache[w].pending := false;
        for k: cbyte_t do cache[w].dirty[k] := false; endfor;
      endif;

      -- downstream commands
      undefine cmd;
      cmd.granule := r.granule;
      if r.op = OP_WRITE then
        cmd.kind := DS_DATA_WR;
        cmd.value := r.value;
      else
        cmd.kind := DS_DATA_RD;
        credits := credits - 1;
      endif;
      push_command(cmd);
      if fetch then
        undefine cmd;
        cmd.kind := DS_CHECK_RD;
        cmd.cgran := c;
        push_command(cmd);
        cache[w].pending := true;
      endif;

      -- tracking entry
      undefine track[track_count];
      track[track_count].op := r.op;
      track[track_count].granule := r.granule;
      track[track_count].way := w;
      track[track_count].value := r.value;
      track[track_count].has_check := false;
      if r.op = OP_WRITE then
        track[track_count].phase := PH_CHECK;
        track[track_count].wait_fill := false;
      else
        track[track_count].phase := PH_DATA;
        track[track_count].wait_fill := fetch;
      endif;
      if r.op = OP_READ then track[track_count].seq := r.seq; endif;
      track_count := track_count + 1;

      pop_request();
    endif;
  end;
endruleset;

-- =============================================================================
-- Flush and reset
-- =============================================================================

rule "start flush"
  !flush_busy
==>
begin
  flush_busy := true;
end;

-- An entry waiting for its fill is skipped, because the fill would later
-- overwrite the cleaned bytes with the older DRAM copy.
ruleset w: way_t do
  rule "flush write-back"
    flush_busy & !writes_in_progress() & any_dirty(w) &
    (!cache[w].pending | !FIX_FLUSH_WAITS_FILL) & cq_count < CMD_DEPTH
  ==>
  begin
    write_back(w);
    for b: cbyte_t do cache[w].dirty[b] := false; endfor;
  end;
endruleset;

rule "end flush"
  flush_busy & !writes_in_progress() & !(exists w: way_t do any_dirty(w) endexists)
==>
begin
  flush_busy := false;
end;

rule "reset"
  rq_count = 0 & track_count = 0 & cq_count = 0 & !rsp.valid & !flush_busy &
  (exists w: way_t do cache[w].valid endexists) &
  (!FIX_FLUSH_BEFORE_RESET | !(exists w: way_t do any_dirty(w) endexists))
==>
begin
  for w: way_t do
    undefine cache[w];
    cache[w].valid := false;
  endfor;
end;

-- =============================================================================
-- Downstream and return path
-- =============================================================================

rule "downstream executes command"
  cq_count > 0
==>
var c: command_t;
    k: 0..TRACK_DEPTH;
    w: way_opt_t;
begin
  c := cq[0];
  for i: cq_index_t do
    if i + 1 < cq_count then cq[i] := cq[i + 1]; endif;
  endfor;
  cq_count := cq_count - 1;
  undefine cq[cq_count];

  switch c.kind
  case DS_DATA_WR:
    dram_data[c.granule] := c.value;

  case DS_CHECK_WB:
    for b: cbyte_t do
      if c.mask[b] then copy_byte(dram_check[c.cgran][b], c.bytes[b]); endif;
    endfor;

  case DS_DATA_RD:
    k := TRACK_DEPTH;
    for i: tr_index_t do
      if k = TRACK_DEPTH & i < track_count & track[i].phase = PH_DATA then k := i; endif;
    endfor;
    if k = TRACK_DEPTH then error "data return with no read in flight"; endif;
    assert track[k].granule = c.granule "data return for another granule";
    track[k].phase := PH_RETURNED;
    track[k].data := dram_data[c.granule];

  case DS_CHECK_RD:
    w := hit_way(c.cgran);
    if w = WAYS then error "fill for a check granule not in the cache"; endif;
    if !cache[w].pending then error "fill for an entry with no fill pending"; endif;

    -- forward to waiting beats
    for i: tr_index_t do
      if i < track_count & track[i].phase = PH_RETURNED & !track[i].has_check &
         cgran_of(track[i].granule) = c.cgran then
        track[i].has_check := true;
        if FIX_FORWARD_DIRTY & cache[w].dirty[cbyte_of(track[i].granule)] then
          copy_byte(track[i].check, cache[w].bytes[cbyte_of(track[i].granule)]);
        else
          copy_byte(track[i].check, dram_check[c.cgran][cbyte_of(track[i].granule)]);
        endif;
      endif;
    endfor;

    -- fill clean bytes
    for b: cbyte_t do
      if !cache[w].dirty[b] | !FIX_FILL_MASK then
        copy_byte(cache[w].bytes[b], dram_check[c.cgran][b]);
      endif;
    endfor;
    cache[w].filled := true;
    cache[w].pending := false;
  endswitch;
end;

-- Beats leave the merge buffer in order, each decoded against its check byte.
rule "decode oldest beat"
  exists i: tr_index_t do
    i < track_count & track[i].op != OP_WRITE &
    (track[i].phase = PH_DATA | track[i].phase = PH_RETURNED)
  endexists
==>
var k: 0..TRACK_DEPTH;
    w: way_t;
    b: cbyte_t;
    check: value_t;
    ready: boolean;
begin
  k := TRACK_DEPTH;
  for i: tr_index_t do
    if k = TRACK_DEPTH & i < track_count & track[i].op != OP_WRITE &
       (track[i].phase = PH_DATA | track[i].phase = PH_RETURNED) then k := i; endif;
  endfor;

  w := track[k].way;
  b := cbyte_of(track[k].granule);
  ready := track[k].phase = PH_RETURNED &
           (track[k].has_check | !track[k].wait_fill) &
           (track[k].op = OP_PARTIAL | !rsp.valid);

  if ready then
    if track[k].has_check then
      copy_byte(check, track[k].check);
    else
      if !cache[w].valid | cache[w].tag != cgran_of(track[k].granule) then
        error "decode from an entry that no longer holds the check granule";
      endif;
      copy_byte(check, cache[w].bytes[b]);
    endif;

    if isundefined(check) then error "decoded against a check byte never filled"; endif;
    assert check = track[k].data "check byte does not match data";
    assert track[k].data = track[k].value "read returned stale data";

    if track[k].op = OP_READ then
      rsp.valid := true;
      rsp.granule := track[k].granule;
      rsp.value := track[k].data;
      rsp.seq := track[k].seq;
      remove_track(k);
    else
      track[k].phase := PH_MERGED;
      track[k].value := 1 - track[k].data;
      undefine track[k].data;
      undefine track[k].check;
      track[k].has_check := false;
      credits := credits + 1;
    endif;
  endif;
end;

rule "issue merged write"
  cq_count < CMD_DEPTH &
  exists i: tr_index_t do i < track_count & track[i].phase = PH_MERGED endexists
==>
var cmd: command_t;
begin
  for i: tr_index_t do
    if i < track_count & track[i].phase = PH_MERGED then
      undefine cmd;
      cmd.kind := DS_DATA_WR;
      cmd.granule := track[i].granule;
      cmd.value := track[i].value;
      push_command(cmd);
      track[i].phase := PH_CHECK;
      return;
    endif;
  endfor;
end;

rule "write check bytes"
  exists i: tr_index_t do i < track_count & track[i].phase = PH_CHECK endexists
==>
var k: 0..TRACK_DEPTH;
    w: way_t;
    b: cbyte_t;
begin
  k := TRACK_DEPTH;
  for i: tr_index_t do
    if k = TRACK_DEPTH & i < track_count & track[i].phase = PH_CHECK then k := i; endif;
  endfor;
  w := track[k].way;
  b := cbyte_of(track[k].granule);
  if !cache[w].valid | cache[w].tag != cgran_of(track[k].granule) then
    error "check bytes written to an entry that no longer holds the granule";
  endif;
  cache[w].bytes[b] := track[k].value;
  cache[w].dirty[b] := true;
  remove_track(k);
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate
begin
  budget := REQUESTS;
  for g: granule_t do
    ref_data[g] := 0;
    dram_data[g] := 0;
  endfor;
  for c: cgran_t do
    for b: cbyte_t do dram_check[c][b] := 0; endfor;
  endfor;
  accept_seq := 0;
  return_seq := 0;
  undefine rq;
  rq_count := 0;
  undefine track;
  track_count := 0;
  credits := CREDITS;
  undefine cache;
  for w: way_t do cache[w].valid := false; endfor;
  flush_busy := false;
  undefine cq;
  cq_count := 0;
  undefine rsp;
  rsp.valid := false;
end;

-- =============================================================================
-- Properties
-- =============================================================================

function current_data(g: granule_t): value_t;
var v: value_t;
begin
  v := dram_data[g];
  for i: cq_index_t do
    if i < cq_count & cq[i].kind = DS_DATA_WR & cq[i].granule = g then v := cq[i].value; endif;
  endfor;
  return v;
end;

-- The owner of a check byte is the dirty cache entry, else the newest queued
-- write-back, else DRAM.
function owner_matches(g: granule_t): boolean;
var v: value_t;
    c: cgran_t;
    b: cbyte_t;
    w: way_opt_t;
begin
  c := cgran_of(g);
  b := cbyte_of(g);
  w := hit_way(c);
  if w != WAYS then
    if cache[w].dirty[b] then
      copy_byte(v, cache[w].bytes[b]);
      return !isundefined(v) & v = current_data(g);
    endif;
  endif;
  copy_byte(v, dram_check[c][b]);
  for i: cq_index_t do
    if i < cq_count & cq[i].kind = DS_CHECK_WB & cq[i].cgran = c & cq[i].mask[b] then
      copy_byte(v, cq[i].bytes[b]);
    endif;
  endfor;
  return !isundefined(v) & v = current_data(g);
end;

function cache_matches(g: granule_t): boolean;
var v: value_t;
    w: way_opt_t;
    b: cbyte_t;
begin
  w := hit_way(cgran_of(g));
  b := cbyte_of(g);
  if w = WAYS then return true; endif;
  if !(cache[w].filled | cache[w].dirty[b]) then return true; endif;
  copy_byte(v, cache[w].bytes[b]);
  return !isundefined(v) & v = current_data(g);
end;

invariant "one entry per check granule"
  forall v: way_t do forall u: way_t do
    (v < u & cache[v].valid & cache[u].valid) -> cache[v].tag != cache[u].tag
  endforall endforall;

invariant "fill pending only on an unfilled entry"
  forall w: way_t do
    (cache[w].valid & cache[w].pending) -> !cache[w].filled
  endforall;

invariant "owner of every check byte matches its data"
  forall g: granule_t do !write_to(g) -> owner_matches(g) endforall;

invariant "cached check bytes match their data"
  forall g: granule_t do !write_to(g) -> cache_matches(g) endforall;

rule "idle after last request"
  budget = 0 & rq_count = 0 & track_count = 0 & cq_count = 0 & !rsp.valid & !flush_busy
==>
begin
end;

liveness "every request completes"
  rq_count = 0 & track_count = 0 & cq_count = 0 & !rsp.valid;
