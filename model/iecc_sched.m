-- =============================================================================
-- iecc_sched.m: scheduler and return pipeline, cycle level
-- =============================================================================

const
  FIX_WRITE_PIN        : true;
  FIX_WRITE_WAITS_READ : true;
  FIX_FILL_DIRTY_BYPASS: true;
  FIX_FORWARD_DIRTY    : true;
  FIX_FILL_READ_BYPASS : true;

  DATA_GRANULES : 4;
  CHECK_GRANULES: 3;
  CHECK_BYTES   : 2;
  WAYS          : 2;
  CREDITS       : 2;
  TRACK_DEPTH   : 3;
  CMD_DEPTH     : 3;
  SEQ_COUNT     : 4;
  REQUESTS      : 3;
  HIT_LATENCY   : 6;
  WRITE_PATH    : 3;
  MAX_AGE       : 15;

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
  tr_index_t: 0..TRACK_DEPTH-1;
  tr_count_t: 0..TRACK_DEPTH;
  cq_index_t: 0..CMD_DEPTH-1;
  cq_count_t: 0..CMD_DEPTH;
  age_t     : 0..MAX_AGE;
  delay_t   : 0..WRITE_PATH;

  op_t   : enum { OP_NONE, OP_READ, OP_WRITE, OP_PARTIAL };
  stage_t: enum { ST_DRAM, ST_IN, ST_WAIT, ST_CACHE_READ, ST_SYNDROME, ST_DECODE,
                  ST_OUT, ST_MERGED, ST_CHECK };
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
    stage    : stage_t;
    wait_fill: boolean;
    data     : value_t;
    has_check: boolean;
    check    : value_t;
    age      : age_t;
    delayed  : boolean;
    delay    : delay_t;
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
    read   : mask_t;
  end;

  check_beat_t: record
    valid: boolean;
    cgran: cgran_t;
    bytes: bytes_t;
  end;

  fill_t: record
    valid: boolean;
    way  : way_t;
    bytes: bytes_t;
    dirty: mask_t;
  end;

var
  budget    : budget_t;
  ref_data  : array [granule_t] of value_t;
  accept_seq: seq_t;
  return_seq: seq_t;

  req        : request_t;
  track      : array [tr_index_t] of track_t;
  track_count: tr_count_t;
  credits    : credit_t;
  cache      : array [way_t] of entry_t;
  lru        : way_t;

  cq        : array [cq_index_t] of command_t;
  cq_count  : cq_count_t;
  dram_data : array [granule_t] of value_t;
  dram_check: array [cgran_t] of bytes_t;

  check_in: check_beat_t;
  fill    : fill_t;

-- =============================================================================
-- Address map and tables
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

function read_pin(i: tr_index_t): boolean;
begin
  return track[i].op = OP_READ &
         (track[i].stage = ST_DRAM | track[i].stage = ST_IN |
          track[i].stage = ST_WAIT | track[i].stage = ST_CACHE_READ);
end;

function read_pinned(w: way_t): boolean;
begin
  for i: tr_index_t do
    if i < track_count & track[i].way = w & read_pin(i) then return true; endif;
  endfor;
  return false;
end;

function pinned(w: way_t): boolean;
begin
  for i: tr_index_t do
    if i < track_count & track[i].way = w then
      switch track[i].op
      case OP_READ:
        if read_pin(i) then return true; endif;
      case OP_PARTIAL:
        return true;
      case OP_WRITE:
        if FIX_WRITE_PIN then return true; endif;
      endswitch;
    endif;
  endfor;
  return false;
end;

-- The hazard table holds whole-word writes and RMWs until their check bytes
-- are written, and blocks every later request to their granule
function blocked(r: request_t): boolean;
begin
  for i: tr_index_t do
    if i < track_count & track[i].granule = r.granule & track[i].op != OP_READ then
      return true;
    endif;
  endfor;
  return false;
end;

-- A whole-word write that hits waits while the read mask of its way holds
-- its granule. Pins of other granules do not hold it.
function write_waits(r: request_t; w: way_t): boolean;
begin
  return r.op = OP_WRITE & FIX_WRITE_WAITS_READ & cache[w].read[cbyte_of(r.granule)];
end;

function any_dirty(w: way_t): boolean;
begin
  return cache[w].valid & exists b: cbyte_t do cache[w].dirty[b] endexists;
end;

procedure copy_byte(var dst: value_t; src: value_t);
begin
  if isundefined(src) then undefine dst; else dst := src; endif;
end;

procedure push_command(c: command_t);
begin
  cq[cq_count] := c;
  cq_count := cq_count + 1;
end;

procedure remove_track(k: tr_index_t);
begin
  for i: tr_index_t do
    if i >= k & i + 1 < track_count then track[i] := track[i + 1]; endif;
  endfor;
  track_count := track_count - 1;
  undefine track[track_count];
end;

function find_stage(s: stage_t): tr_count_t;
begin
  for i: tr_index_t do
    if i < track_count & track[i].stage = s then return i; endif;
  endfor;
  return TRACK_DEPTH;
end;

function stage_busy(s: stage_t): boolean;
begin
  return find_stage(s) != TRACK_DEPTH;
end;

-- Decode against the check byte and check the read against the reference.
procedure take_check(k: tr_index_t; check: value_t);
begin
  if isundefined(check) then error "decoded against a check byte never filled"; endif;
  assert check = track[k].data "check byte does not match data";
  assert track[k].data = track[k].value "read returned stale data";
end;

-- =============================================================================
-- One ctl_clk cycle
-- =============================================================================

ruleset op: op_t; g: granule_t; v: value_t; ds_go: boolean; rsp_ready: boolean do
  rule "cycle"
    (op = OP_NONE -> (g = 0 & v = 0)) &
    (op = OP_READ -> v = 0) &
    (op = OP_PARTIAL -> v = 0) &
    ((op = OP_WRITE | op = OP_PARTIAL) -> g < 2) &
    (op != OP_NONE -> budget > 0)
  ==>
  var old_cache: array [way_t] of entry_t;
      old_fill : fill_t;
      k        : tr_count_t;
      w        : way_opt_t;
      c        : command_t;
      port_busy: boolean;
      pipe_move: boolean;
      check    : value_t;
      r        : request_t;
      hit      : boolean;
      fetch    : boolean;
      evict    : boolean;
      needed   : 0..CMD_DEPTH;
      victim   : way_opt_t;
      beat     : check_beat_t;
  begin
    old_cache := cache;
    old_fill := fill;

    -- ageing
    for i: tr_index_t do
      if i < track_count & track[i].stage = ST_CHECK & track[i].delay > 0 then
        track[i].delay := track[i].delay - 1;
      endif;
      if i < track_count & track[i].op != OP_WRITE &
         track[i].stage != ST_DRAM & track[i].stage != ST_MERGED & track[i].stage != ST_CHECK then
        if track[i].age < MAX_AGE then track[i].age := track[i].age + 1; endif;
        if !rsp_ready then track[i].delayed := true; endif;
      endif;
    endfor;

    -- output register
    pipe_move := true;
    k := find_stage(ST_OUT);
    if k != TRACK_DEPTH then
      if rsp_ready then
        assert track[k].seq = return_seq "read returned out of order";
        assert track[k].delayed | track[k].age <= HIT_LATENCY "hit latency exceeded";
        return_seq := (return_seq + 1) % SEQ_COUNT;
        credits := credits + 1;
        remove_track(k);
      else
        pipe_move := false;
      endif;
    endif;

    -- decode and syndrome
    if pipe_move then
      k := find_stage(ST_DECODE);
      if k != TRACK_DEPTH then
        if track[k].op = OP_READ then
          track[k].stage := ST_OUT;
        else
          track[k].stage := ST_MERGED;
          track[k].value := 1 - track[k].data;
          undefine track[k].data;
          undefine track[k].check;
          track[k].has_check := false;
          credits := credits + 1;
        endif;
      endif;
      k := find_stage(ST_SYNDROME);
      if k != TRACK_DEPTH then track[k].stage := ST_DECODE; endif;

      -- check-cache read result or forwarded byte enters the syndrome stage
      k := find_stage(ST_CACHE_READ);
      if k != TRACK_DEPTH then
        take_check(k, track[k].check);
        track[k].stage := ST_SYNDROME;
      else
        k := find_stage(ST_WAIT);
        if k != TRACK_DEPTH then
          if track[k].has_check then
            take_check(k, track[k].check);
            track[k].stage := ST_SYNDROME;
          endif;
        endif;
      endif;
    endif;

    -- merge buffer head to check-cache read
    k := find_stage(ST_WAIT);
    if k = TRACK_DEPTH then k := find_stage(ST_IN); endif;
    if k != TRACK_DEPTH & pipe_move & !stage_busy(ST_CACHE_READ) &
       !track[k].has_check & !track[k].wait_fill then
      -- The macro returns old data when the fill writes the same row in the
      -- same cycle, so the fill's clean bytes are bypassed into the read.
      copy_byte(track[k].check, old_cache[track[k].way].bytes[cbyte_of(track[k].granule)]);
      if FIX_FILL_READ_BYPASS & old_fill.valid & old_fill.way = track[k].way &
         !old_cache[track[k].way].dirty[cbyte_of(track[k].granule)] then
        copy_byte(track[k].check, old_fill.bytes[cbyte_of(track[k].granule)]);
      endif;
      if !old_cache[track[k].way].valid |
         old_cache[track[k].way].tag != cgran_of(track[k].granule) then
        error "check-cache read from an entry that no longer holds the granule";
      endif;
      track[k].stage := ST_CACHE_READ;
    endif;
    k := find_stage(ST_IN);
    if k != TRACK_DEPTH then
      track[k].stage := ST_WAIT;
      if track[k].wait_fill then track[k].delayed := true; endif;
    endif;

    -- fill write, which has priority on the macro write port
    port_busy := false;
    if fill.valid then
      for b: cbyte_t do
        if !fill.dirty[b] & !(FIX_FILL_DIRTY_BYPASS & cache[fill.way].dirty[b]) then
          copy_byte(cache[fill.way].bytes[b], fill.bytes[b]);
        endif;
      endfor;
      cache[fill.way].filled := true;
      cache[fill.way].pending := false;
      port_busy := true;
      undefine fill;
      fill.valid := false;
    endif;

    -- check beat in the input register: dirty read, forward to waiting beats
    if check_in.valid then
      w := hit_way(check_in.cgran);
      if w = WAYS then error "fill for a check granule not in the cache"; endif;
      if !cache[w].pending then error "fill for an entry with no fill pending"; endif;
      fill.valid := true;
      fill.way := w;
      fill.bytes := check_in.bytes;
      fill.dirty := old_cache[w].dirty;
      for i: tr_index_t do
        if i < track_count & track[i].op != OP_WRITE & track[i].stage = ST_WAIT &
           !track[i].has_check & cgran_of(track[i].granule) = check_in.cgran then
          track[i].has_check := true;
          if FIX_FORWARD_DIRTY & old_cache[w].dirty[cbyte_of(track[i].granule)] then
            copy_byte(track[i].check, old_cache[w].bytes[cbyte_of(track[i].granule)]);
          else
            copy_byte(track[i].check, check_in.bytes[cbyte_of(track[i].granule)]);
          endif;
        endif;
      endfor;
      undefine check_in;
      check_in.valid := false;
    endif;

    -- check bytes from the write path
    k := find_stage(ST_CHECK);
    if k != TRACK_DEPTH & !port_busy & track[k].delay = 0 then
      w := track[k].way;
      if !cache[w].valid | cache[w].tag != cgran_of(track[k].granule) then
        error "check bytes written to an entry that no longer holds the granule";
      endif;
      cache[w].bytes[cbyte_of(track[k].granule)] := track[k].value;
      cache[w].dirty[cbyte_of(track[k].granule)] := true;
      remove_track(k);
    endif;

    -- downstream
    if ds_go & cq_count > 0 then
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
        k := find_stage(ST_DRAM);
        if k = TRACK_DEPTH then error "data return with no read in flight"; endif;
        assert track[k].granule = c.granule "data return for another granule";
        track[k].stage := ST_IN;
        track[k].data := dram_data[c.granule];
        track[k].age := 1;
      case DS_CHECK_RD:
        check_in.valid := true;
        check_in.cgran := c.cgran;
        check_in.bytes := dram_check[c.cgran];
      endswitch;
    endif;

    -- merged RMW data to the write path
    k := find_stage(ST_MERGED);
    if k != TRACK_DEPTH & cq_count < CMD_DEPTH then
      undefine c;
      c.kind := DS_DATA_WR;
      c.granule := track[k].granule;
      c.value := track[k].value;
      push_command(c);
      track[k].stage := ST_CHECK;
      track[k].delay := WRITE_PATH;
    endif;

    -- read masks clear with the last read pin of their way
    for u: way_t do
      if cache[u].valid & !read_pinned(u) then
        for b: cbyte_t do cache[u].read[b] := false; endfor;
      endif;
    endfor;

    -- scheduler
    if req.op != OP_NONE & !blocked(req) & track_count < TRACK_DEPTH &
       (req.op = OP_WRITE | credits > 0) then
      r := req;
      w := hit_way(cgran_of(r.granule));
      hit := w != WAYS;
      victim := WAYS;
      if !hit then
        if !pinned(lru) then
          victim := lru;
        elsif !pinned(1 - lru) then
          victim := 1 - lru;
        endif;
      elsif !write_waits(r, w) then
        victim := w;
      endif;

      if victim != WAYS then
        evict := !hit & any_dirty(victim);
        fetch := r.op != OP_WRITE &
                 (!hit | !(cache[victim].filled | cache[victim].dirty[cbyte_of(r.granule)] |
                           cache[victim].pending));
        needed := 1;
        if evict then needed := needed + 1; endif;
        if fetch then needed := needed + 1; endif;

        if cq_count + needed <= CMD_DEPTH then
          if evict then
            undefine c;
            c.kind := DS_CHECK_WB;
            c.cgran := cache[victim].tag;
            for b: cbyte_t do
              c.mask[b] := cache[victim].dirty[b];
              if c.mask[b] then copy_byte(c.bytes[b], cache[victim].bytes[b]); endif;
            endfor;
            push_command(c);
          endif;
          if !hit then
            undefine cache[victim];
            cache[victim].valid := true;
            cache[victim].tag := cgran_of(r.granule);
            cache[victim].filled := false;
            cache[victim].pending := false;
            for b: cbyte_t do
              cache[victim].dirty[b] := false;
              cache[victim].read[b] := false;
            endfor;
          endif;
          lru := 1 - victim;
          if r.op = OP_READ then cache[victim].read[cbyte_of(r.granule)] := true; endif;

          undefine c;
          c.granule := r.granule;
          if r.op = OP_WRITE then
            c.kind := DS_DATA_WR;
            c.value := r.value;
          else
            c.kind := DS_DATA_RD;
            credits := credits - 1;
          endif;
          push_command(c);
          if fetch then
            undefine c;
            c.kind := DS_CHECK_RD;
            c.cgran := cgran_of(r.granule);
            push_command(c);
            cache[victim].pending := true;
          endif;

          undefine track[track_count];
          track[track_count].op := r.op;
          track[track_count].granule := r.granule;
          track[track_count].way := victim;
          track[track_count].value := r.value;
          track[track_count].has_check := false;
          track[track_count].delayed := false;
          track[track_count].age := 0;
          if r.op = OP_WRITE then
            track[track_count].stage := ST_CHECK;
            track[track_count].wait_fill := false;
            track[track_count].delay := WRITE_PATH;
          else
            track[track_count].stage := ST_DRAM;
            track[track_count].wait_fill := fetch;
          endif;
          if r.op = OP_READ then track[track_count].seq := r.seq; endif;
          track_count := track_count + 1;

          undefine req;
          req.op := OP_NONE;
        endif;
      endif;
    endif;

    -- upstream request, taken only if the register is free
    if op != OP_NONE & req.op = OP_NONE then
      req.op := op;
      req.granule := g;
      switch op
      case OP_READ:
        req.value := ref_data[g];
        req.seq := accept_seq;
        accept_seq := (accept_seq + 1) % SEQ_COUNT;
      case OP_WRITE:
        req.value := v;
        ref_data[g] := v;
      case OP_PARTIAL:
        req.value := ref_data[g];
        ref_data[g] := 1 - ref_data[g];
      endswitch;
      budget := budget - 1;
    endif;
  end;
endruleset;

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
  undefine req;
  req.op := OP_NONE;
  undefine track;
  track_count := 0;
  credits := CREDITS;
  undefine cache;
  for w: way_t do cache[w].valid := false; endfor;
  lru := 0;
  undefine cq;
  cq_count := 0;
  undefine check_in;
  check_in.valid := false;
  undefine fill;
  fill.valid := false;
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

function write_to(g: granule_t): boolean;
begin
  for i: tr_index_t do
    if i < track_count & track[i].op != OP_READ & track[i].granule = g then return true; endif;
  endfor;
  return false;
end;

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

function beats_held(): tr_count_t;
var n: tr_count_t;
begin
  n := 0;
  for i: tr_index_t do
    if i < track_count & track[i].op != OP_WRITE & track[i].stage != ST_DRAM &
       track[i].stage != ST_MERGED & track[i].stage != ST_CHECK then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "one entry per check granule"
  forall v: way_t do forall u: way_t do
    (v < u & cache[v].valid & cache[u].valid) -> cache[v].tag != cache[u].tag
  endforall endforall;

invariant "merge buffer within its credits"
  beats_held() + credits <= CREDITS;

invariant "owner of every check byte matches its data"
  forall g: granule_t do (!write_to(g) & !fill.valid) -> owner_matches(g) endforall;

invariant "cached check bytes match their data"
  forall g: granule_t do (!write_to(g) & !fill.valid) -> cache_matches(g) endforall;

liveness "every request completes"
  req.op = OP_NONE & track_count = 0 & cq_count = 0;
