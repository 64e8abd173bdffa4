const
  COMPONENTS: 4;
  BANKS: 2;
  DECODERS: 2;
  GROUPS: 2;
  DEPTH: 1;
  MAX_PASSES: 2;
  LOG_LIMIT: 2;
  WORDS: 4;
  BITS: 6;

type
  component_t: 0..COMPONENTS - 1;
  bank_t: 0..BANKS - 1;
  address_t: 0..COMPONENTS / BANKS - 1;
  decoder_t: 0..DECODERS - 1;
  group_t: 0..GROUPS - 1;
  stage_t: 0..DEPTH;
  word_t: 0..WORDS - 1;
  half_t: 0..1;
  lane_t: 0..1;
  bit_t: 0..BITS - 1;
  syndrome_t: 0..7;
  cycle_t: 0..14;
  pass_t: 0..MAX_PASSES;
  choice_t: 0..6;
  errors_t: 0..63;
  order_t: 0..1;
  count_t: 0..COMPONENTS;

  lanes: array [lane_t] of boolean;
  members: array [component_t] of boolean;

  syndrome_word: record
    syndrome: syndrome_t;
    log: members;
    backtracked: boolean;
  end;

  entry: record
    valid: boolean;
    component: component_t;
    word: syndrome_word;
  end;

  phase_t: enum { SNAPSHOT, ISSUE, DRAIN, DONE };
  outcome_t: enum { STALE, EMPTY, VETO, VETO_BACKTRACKED, COMMIT, BACKTRACK };
  plane_t: enum { BIT_PLANE, ANCHOR_PLANE };

var
  -- tables
  bit_plane: array [word_t] of lanes;
  anchor_plane: array [word_t] of lanes;
  anchor_valid: array [word_t] of boolean;
  bank: array [bank_t] of array [address_t] of syndrome_word;
  read_data: array [bank_t] of syndrome_word;
  pending: members;
  touched: members;

  -- issue stage
  phase: phase_t;
  group: group_t;
  drain: 1..DEPTH;
  passes: pass_t;
  snapshot: members;
  slot_first: boolean;

  -- decoders
  stage: array [stage_t] of array [decoder_t] of entry;
  capture_due: boolean;
  capture_stage: stage_t;

  -- flip unit
  fu_busy: boolean;
  fu_index: decoder_t;
  fu_cycle: cycle_t;
  fu_component: component_t;
  fu_flips: members;
  fu_outcome: outcome_t;
  fu_other: component_t;
  fu_conflict: order_t;
  fu_bit_word: array [order_t] of lanes;
  fu_anchor_word: array [order_t] of lanes;
  fu_other_word: syndrome_word;
  fu_entry_bit_word: array [order_t] of lanes;
  fu_entry_anchor_word: array [order_t] of lanes;
  fu_zero: array [order_t] of boolean;

  -- port use in the current cycle
  read_valid: array [bank_t] of boolean;
  read_address: array [bank_t] of address_t;
  write_valid: array [bank_t] of boolean;
  write_address: array [bank_t] of address_t;
  write_value: array [bank_t] of syndrome_word;
  plane_used: array [plane_t] of array [half_t] of boolean;

  -- sequential reference
  ref_bit: array [bit_t] of boolean;
  ref_anchor: array [bit_t] of boolean;
  ref_word: array [component_t] of syndrome_word;
  ref_written: members;
  ref_last: component_t;

  -- collision history for the covers
  bank_history: array [order_t] of component_t;
  last_commit_words: array [word_t] of boolean;

-- geometry

function pair(a: component_t; b: component_t): bit_t;
var
  low: component_t;
  high: component_t;
begin
  if a < b then
    low := a;
    high := b;
  else
    low := b;
    high := a;
  end;
  if low = 0 then
    return high - 1;
  elsif low = 1 then
    return high + 1;
  else
    return 5;
  end;
end;

function word_of(bit: bit_t): word_t;
begin
  switch bit
    case 0, 1: return 0;
    case 2, 3: return 1;
  else
    return 2;
  end;
end;

function lane_of(bit: bit_t): lane_t;
begin
  switch bit
    case 0, 3, 4: return 0;
  else
    return 1;
  end;
end;

function partner(w: word_t): word_t;
begin
  if w % 2 = 0 then
    return w + 1;
  else
    return w - 1;
  end;
end;

-- parity in bit 2, a distinct nonzero column per position in bits 1:0
function delta(c: component_t; x: component_t): syndrome_t;
begin
  if x < c then
    return 5 + x;
  else
    return 4 + x;
  end;
end;

function size(set: members): count_t;
var
  n: count_t;
begin
  n := 0;
  for x: component_t do
    if set[x] then
      n := n + 1;
    end;
  end;
  return n;
end;

function member(set: members; k: order_t): component_t;
var
  n: count_t;
begin
  n := 0;
  for x: component_t do
    if set[x] then
      if n = k then
        return x;
      end;
      n := n + 1;
    end;
  end;
  error "set has too few members";
end;

function difference(a: members; b: members): members;
var
  result: members;
begin
  for x: component_t do
    result[x] := a[x] != b[x];
  end;
  return result;
end;

function nobody(): members;
var
  result: members;
begin
  for x: component_t do
    result[x] := false;
  end;
  return result;
end;

-- empty, one of the three positions, or two of them
function proposal(c: component_t; choice: choice_t): members;
var
  result: members;
  k: 0..3;
begin
  k := 0;
  for x: component_t do
    result[x] := false;
    if x != c then
      switch choice
        case 1: result[x] := k = 0;
        case 2: result[x] := k = 1;
        case 3: result[x] := k = 2;
        case 4: result[x] := k != 2;
        case 5: result[x] := k != 1;
        case 6: result[x] := k != 0;
      else
      end;
      k := k + 1;
    end;
  end;
  return result;
end;

-- lanes of word w that hold a bit between c and a member of the set
function lanes_in(c: component_t; set: members; w: word_t): lanes;
var
  result: lanes;
begin
  result[0] := false;
  result[1] := false;
  for x: component_t do
    if set[x] then
      if word_of(pair(c, x)) = w then
        result[lane_of(pair(c, x))] := true;
      end;
    end;
  end;
  return result;
end;

-- sequential reference

procedure mark_written(x: component_t);
begin
  if !isundefined(ref_written[x]) then
    ref_written[x] := true;
  end;
end;

procedure reference(c: component_t; flips: members; read: syndrome_word; var outcome: outcome_t);
var
  anchored: count_t;
  o: component_t;
  net: members;
begin
  if ref_written[c] then
    outcome := STALE;
    return;
  end;
  assert "proposal decoded from a word that has since changed" read = ref_word[c];
  if size(flips) = 0 then
    outcome := EMPTY;
    return;
  end;

  anchored := 0;
  for x: component_t do
    if flips[x] then
      if ref_anchor[pair(c, x)] then
        anchored := anchored + 1;
        o := x;
      end;
    end;
  end;
  if anchored >= 2 then
    outcome := VETO;
    return;
  end;

  -- backtrack
  if anchored = 1 then
    if ref_word[o].backtracked then
      outcome := VETO_BACKTRACKED;
      return;
    end;
    for y: component_t do
      if ref_word[o].log[y] then
        ref_bit[pair(o, y)] := !ref_bit[pair(o, y)];
        ref_anchor[pair(o, y)] := false;
        ref_word[o].syndrome := ref_word[o].syndrome ^ delta(o, y);
        ref_word[y].syndrome := ref_word[y].syndrome ^ delta(y, o);
        mark_written(y);
      end;
    end;
    ref_anchor[pair(c, o)] := false;
    ref_word[o].log := nobody();
    ref_word[o].backtracked := true;
    mark_written(o);
    outcome := BACKTRACK;
    return;
  end;

  net := difference(ref_word[c].log, flips);
  if size(net) > LOG_LIMIT then
    cover "log limit veto" true;
    outcome := VETO;
    return;
  end;

  -- commit
  for x: component_t do
    if flips[x] then
      ref_bit[pair(c, x)] := !ref_bit[pair(c, x)];
      ref_word[c].syndrome := ref_word[c].syndrome ^ delta(c, x);
      ref_word[x].syndrome := ref_word[x].syndrome ^ delta(x, c);
      mark_written(x);
    end;
  end;
  ref_word[c].log := net;
  for x: component_t do
    if flips[x] then
      if ref_word[x].syndrome = 0 then
        ref_anchor[pair(c, x)] := true;
      end;
    end;
  end;
  outcome := COMMIT;
end;

procedure compare();
var
  w: word_t;
  l: lane_t;
begin
  for b: bit_t do
    w := word_of(b);
    l := lane_of(b);
    assert "bit plane differs from the sequential reference" bit_plane[w][l] = ref_bit[b];
    assert "anchor plane differs from the sequential reference" (anchor_valid[w] & anchor_plane[w][l]) = ref_anchor[b];
  end;
  for c: component_t do
    assert "syndrome word differs from the sequential reference" bank[c % BANKS][c / BANKS] = ref_word[c];
    assert "pending bit differs from the sequential reference" pending[c] = (ref_word[c].syndrome != 0);
  end;
end;

-- ports

procedure open_ports();
begin
  for b: bank_t do
    read_valid[b] := false;
    write_valid[b] := false;
  end;
  for p: plane_t do
    for h: half_t do
      plane_used[p][h] := false;
    end;
  end;
end;

procedure bank_read(x: component_t);
begin
  assert "two reads on one bank port in a cycle" !read_valid[x % BANKS];
  read_valid[x % BANKS] := true;
  read_address[x % BANKS] := x / BANKS;
end;

procedure bank_write(x: component_t; value: syndrome_word);
begin
  assert "two writes on one bank port in a cycle" !write_valid[x % BANKS];
  write_valid[x % BANKS] := true;
  write_address[x % BANKS] := x / BANKS;
  write_value[x % BANKS] := value;
  if !isundefined(touched[x]) then
    touched[x] := true;
  end;
  pending[x] := value.syndrome != 0;
end;

-- a read and a write of one address at one edge return the old word, and there is no bypass
procedure close_ports();
begin
  for b: bank_t do
    if read_valid[b] then
      if write_valid[b] then
        assert "bank read meets a write of the same word" read_address[b] != write_address[b];
      end;
      read_data[b] := bank[b][read_address[b]];
    end;
    if write_valid[b] then
      bank[b][write_address[b]] := write_value[b];
    end;
  end;
  undefine read_valid;
  undefine read_address;
  undefine write_valid;
  undefine write_address;
  undefine write_value;
  undefine plane_used;
end;

procedure plane_access(p: plane_t; w: word_t);
begin
  assert "two accesses to one plane macro in a cycle" !plane_used[p][w % 2];
  plane_used[p][w % 2] := true;
end;

function anchor_read(w: word_t): lanes;
var
  result: lanes;
begin
  plane_access(ANCHOR_PLANE, w);
  if anchor_valid[w] then
    return anchor_plane[w];
  end;
  cover "stale anchors masked beside a valid half" anchor_valid[partner(w)] & (anchor_plane[w][0] | anchor_plane[w][1]);
  result[0] := false;
  result[1] := false;
  return result;
end;

procedure anchor_write(w: word_t; value: lanes);
begin
  plane_access(ANCHOR_PLANE, w);
  anchor_plane[w] := value;
  anchor_valid[w] := true;
end;

procedure bit_write(w: word_t; value: lanes);
begin
  plane_access(BIT_PLANE, w);
  bit_plane[w] := value;
end;

procedure note_crossing(x: component_t);
begin
  if x % BANKS = 1 then
    if !isundefined(bank_history[0]) then
      if bank_history[0] = x & bank_history[1] != x then
        cover "crossing updates x, y, x on one bank" true;
      end;
    end;
    if isundefined(bank_history[1]) then
      undefine bank_history[0];
    else
      bank_history[0] := bank_history[1];
    end;
    bank_history[1] := x;
  end;
end;

-- flip unit

procedure read_proposed(k: order_t);
var
  w: word_t;
begin
  w := word_of(pair(fu_component, member(fu_flips, k)));
  plane_access(BIT_PLANE, w);
  fu_bit_word[k] := bit_plane[w];
  fu_anchor_word[k] := anchor_read(w);
end;

procedure decide();
var
  anchored: count_t;
  x: component_t;
  read: syndrome_word;
begin
  anchored := 0;
  for k: order_t do
    if k < size(fu_flips) then
      x := member(fu_flips, k);
      if fu_anchor_word[k][lane_of(pair(fu_component, x))] then
        anchored := anchored + 1;
        fu_other := x;
        fu_conflict := k;
      end;
    end;
  end;
  read := stage[DEPTH][fu_index].word;
  if anchored = 2 then
    fu_outcome := VETO;
    undefine fu_other;
    undefine fu_conflict;
  elsif anchored = 1 then
    fu_outcome := BACKTRACK;
  elsif size(difference(read.log, fu_flips)) > LOG_LIMIT then
    fu_outcome := VETO;
  else
    fu_outcome := COMMIT;
  end;
end;

procedure update_crossing(x: component_t; c: component_t; var zero: boolean);
var
  value: syndrome_word;
begin
  value := read_data[x % BANKS];
  undefine read_data[x % BANKS];
  value.syndrome := value.syndrome ^ delta(x, c);
  bank_write(x, value);
  note_crossing(x);
  zero := value.syndrome = 0;
end;

procedure commit_step(var last: boolean);
var
  c: component_t;
  x: component_t;
  k: order_t;
  w: word_t;
  read: syndrome_word;
  value: syndrome_word;
  flipped: lanes;
  word: lanes;
  anchors: lanes;
begin
  c := fu_component;
  switch fu_cycle
    case 4, 5:
      k := fu_cycle - 4;
      if k < size(fu_flips) then
        x := member(fu_flips, k);
        w := word_of(pair(c, x));
        flipped := lanes_in(c, fu_flips, w);
        for l: lane_t do
          word[l] := fu_bit_word[k][l] != flipped[l];
        end;
        bit_write(w, word);
        bank_read(x);
      end;
      if fu_cycle = 4 then
        read := stage[DEPTH][fu_index].word;
        value.syndrome := read.syndrome;
        for y: component_t do
          if fu_flips[y] then
            value.syndrome := value.syndrome ^ delta(c, y);
          end;
        end;
        value.log := difference(read.log, fu_flips);
        value.backtracked := read.backtracked;
        bank_write(c, value);
      else
        update_crossing(member(fu_flips, 0), c, fu_zero[0]);
      end;
    case 6:
      if size(fu_flips) = 2 then
        update_crossing(member(fu_flips, 1), c, fu_zero[1]);
      end;
    case 8, 9:
      k := fu_cycle - 8;
      if k < size(fu_flips) then
        w := word_of(pair(c, member(fu_flips, k)));
        anchors := fu_anchor_word[k];
        for j: order_t do
          if j < size(fu_flips) then
            x := member(fu_flips, j);
            if fu_zero[j] & word_of(pair(c, x)) = w then
              anchors[lane_of(pair(c, x))] := true;
            end;
          end;
        end;
        anchor_write(w, anchors);
      end;
    case 10:
      last := true;
  else
  end;
end;

procedure backtrack_step(var last: boolean);
var
  o: component_t;
  y: component_t;
  k: order_t;
  w: word_t;
  log: members;
  conflict_word: word_t;
  conflict_lane: lane_t;
  cleared: lanes;
  word: lanes;
  restored: syndrome_word;
  zero: boolean;
begin
  o := fu_other;
  conflict_word := word_of(pair(fu_component, o));
  conflict_lane := lane_of(pair(fu_component, o));
  switch fu_cycle
    case 4:
      bank_read(o);
    case 5:
      fu_other_word := read_data[o % BANKS];
      undefine read_data[o % BANKS];
      if fu_other_word.backtracked then
        fu_outcome := VETO_BACKTRACKED;
        last := true;
      end;
    case 6, 7:
      k := fu_cycle - 6;
      if k < size(fu_other_word.log) then
        w := word_of(pair(o, member(fu_other_word.log, k)));
        plane_access(BIT_PLANE, w);
        fu_entry_bit_word[k] := bit_plane[w];
        fu_entry_anchor_word[k] := anchor_read(w);
      end;
    case 10, 11:
      log := fu_other_word.log;
      k := fu_cycle - 10;
      if k < size(log) then
        y := member(log, k);
        w := word_of(pair(o, y));

        -- every write carries all changes of the backtrack to its word
        cleared := lanes_in(o, log, w);
        for l: lane_t do
          word[l] := fu_entry_bit_word[k][l] != cleared[l];
        end;
        bit_write(w, word);
        if w = conflict_word then
          cleared[conflict_lane] := true;
        end;
        for l: lane_t do
          word[l] := fu_entry_anchor_word[k][l] & !cleared[l];
        end;
        anchor_write(w, word);
        bank_read(y);
      end;
      if fu_cycle = 10 then
        restored.syndrome := fu_other_word.syndrome;
        for z: component_t do
          if log[z] then
            restored.syndrome := restored.syndrome ^ delta(o, z);
          end;
        end;
        restored.log := nobody();
        restored.backtracked := true;
        bank_write(o, restored);
      elsif size(log) > 0 then
        update_crossing(member(log, 0), o, zero);
      end;
    case 12:
      log := fu_other_word.log;
      if size(log) = 2 then
        update_crossing(member(log, 1), o, zero);
      end;
    case 14:
      cleared := lanes_in(o, fu_other_word.log, conflict_word);
      cleared[conflict_lane] := true;
      for l: lane_t do
        word[l] := fu_anchor_word[fu_conflict][l] & !cleared[l];
      end;
      anchor_write(conflict_word, word);
      last := true;
  else
  end;
end;

procedure flip_unit_step(choice: choice_t; var last: boolean);
var
  c: component_t;
begin
  switch fu_cycle
    case 0:
      c := stage[DEPTH][fu_index].component;
      fu_component := c;
      if touched[c] then
        fu_outcome := STALE;
        last := true;
      else
        fu_flips := proposal(c, choice);
        if size(fu_flips) = 0 then
          fu_outcome := EMPTY;
          last := true;
        else
          read_proposed(0);
        end;
      end;
    case 1:
      if size(fu_flips) = 2 then
        read_proposed(1);
      end;
    case 2:
    case 3:
      decide();
      if fu_outcome = VETO then
        last := true;
      end;
  else
    if fu_outcome = COMMIT then
      commit_step(last);
    else
      backtrack_step(last);
    end;
  end;
  if !last then
    fu_cycle := fu_cycle + 1;
  end;
end;

procedure clear_flip_unit();
begin
  undefine fu_component;
  undefine fu_flips;
  undefine fu_outcome;
  undefine fu_other;
  undefine fu_conflict;
  undefine fu_bit_word;
  undefine fu_anchor_word;
  undefine fu_other_word;
  undefine fu_entry_bit_word;
  undefine fu_entry_anchor_word;
  undefine fu_zero;
end;

procedure retire();
var
  c: component_t;
  flips: members;
  outcome: outcome_t;
  words: array [word_t] of boolean;
  shared: boolean;
begin
  c := fu_component;
  if fu_outcome = STALE then
    flips := nobody();
  else
    flips := fu_flips;
  end;
  reference(c, flips, stage[DEPTH][fu_index].word, outcome);
  undefine touched[c];
  undefine ref_written[c];
  assert "flip unit outcome differs from the sequential reference" outcome = fu_outcome;
  if !isundefined(ref_last) then
    assert "proposals retire out of component order" c > ref_last;
  end;
  ref_last := c;

  switch outcome
    case STALE: cover "stale proposal dropped" true;
    case VETO_BACKTRACKED: cover "veto, other component already backtracked" true;
    case BACKTRACK: cover "veto with a backtrack" true;
  else
  end;

  -- two commits in a row flip bits of one plane word
  shared := false;
  for w: word_t do
    words[w] := false;
  end;
  if outcome = COMMIT then
    for x: component_t do
      if flips[x] then
        words[word_of(pair(c, x))] := true;
        shared := shared | last_commit_words[word_of(pair(c, x))];
      end;
    end;
    cover "consecutive commits write one plane word" shared;
  end;
  last_commit_words := words;

  compare();
end;

-- pipeline

procedure issue_read();
var
  c: component_t;
begin
  for d: decoder_t do
    c := group * DECODERS + d;
    if snapshot[c] then
      bank_read(c);
      touched[c] := false;
      ref_written[c] := false;
      stage[0][d].valid := true;
      stage[0][d].component := c;
    end;
  end;
  capture_due := true;
  capture_stage := 0;
end;

-- the decoder copies the bank output in the cycle after the issue read, before a flip unit
-- read can replace it
procedure capture();
var
  b: bank_t;
begin
  for d: decoder_t do
    if stage[capture_stage][d].valid then
      b := stage[capture_stage][d].component % BANKS;
      stage[capture_stage][d].word := read_data[b];
      undefine read_data[b];
    end;
  end;
  capture_due := false;
  undefine capture_stage;
end;

function group_pending(g: group_t): boolean;
begin
  return exists d: decoder_t do snapshot[g * DECODERS + d] end;
end;

procedure advance();
var
  found: boolean;
begin
  -- issue stage
  switch phase
    case SNAPSHOT:
      assert "a pass starts before the previous pass retired"
        !fu_busy & forall s: stage_t do forall d: decoder_t do !stage[s][d].valid end end;
      undefine ref_last;
      undefine bank_history;
      for w: word_t do
        last_commit_words[w] := false;
      end;
      if passes = MAX_PASSES | size(pending) = 0 then
        phase := DONE;
        compare();
      else
        passes := passes + 1;
        snapshot := pending;
        found := false;
        for g: group_t do
          if !found & group_pending(g) then
            group := g;
            found := true;
          end;
        end;
        phase := ISSUE;
      end;
    case ISSUE:
      found := false;
      for g: group_t do
        if !found & g > group & group_pending(g) then
          group := g;
          found := true;
        end;
      end;
      if !found then
        phase := DRAIN;
        drain := DEPTH;
        undefine group;
        undefine snapshot;
      end;
    case DRAIN:
      if drain = 1 then
        phase := SNAPSHOT;
        undefine drain;
      else
        drain := drain - 1;
      end;
  else
  end;

  -- decoder pipeline
  if capture_due then
    capture_stage := capture_stage + 1;
  end;
  for s: stage_t do
    if s > 0 then
      stage[DEPTH + 1 - s] := stage[DEPTH - s];
    end;
  end;
  for d: decoder_t do
    stage[0][d].valid := false;
    undefine stage[0][d].component;
    undefine stage[0][d].word;
  end;

  -- flip unit takes the oldest slot
  found := false;
  for d: decoder_t do
    if !found & stage[DEPTH][d].valid then
      fu_index := d;
      found := true;
    end;
  end;
  fu_busy := found;
  if found then
    fu_cycle := 0;
  else
    undefine fu_index;
    undefine fu_cycle;
  end;
  slot_first := true;
end;

procedure init(errors: errors_t);
var
  w: word_t;
begin
  for b: bit_t do
    ref_bit[b] := ((errors >> b) % 2) = 1;
    ref_anchor[b] := false;
  end;

  -- the anchor pair still holds ones from an earlier frame
  for v: word_t do
    for l: lane_t do
      bit_plane[v][l] := false;
      anchor_plane[v][l] := true;
    end;
    anchor_valid[v] := false;
  end;
  for b: bit_t do
    if ref_bit[b] then
      bit_plane[word_of(b)][lane_of(b)] := true;
    end;
  end;

  for c: component_t do
    ref_word[c].syndrome := 0;
    ref_word[c].log := nobody();
    ref_word[c].backtracked := false;
    for x: component_t do
      if x != c then
        if ref_bit[pair(c, x)] then
          ref_word[c].syndrome := ref_word[c].syndrome ^ delta(c, x);
        end;
      end;
    end;
    bank[c % BANKS][c / BANKS] := ref_word[c];
    pending[c] := ref_word[c].syndrome != 0;
  end;
  undefine touched;
  undefine ref_written;
  undefine read_data;
  undefine ref_last;
  undefine bank_history;
  for v: word_t do
    last_commit_words[v] := false;
  end;

  phase := SNAPSHOT;
  undefine group;
  undefine drain;
  passes := 0;
  undefine snapshot;
  slot_first := true;

  for s: stage_t do
    for d: decoder_t do
      stage[s][d].valid := false;
      undefine stage[s][d].component;
      undefine stage[s][d].word;
    end;
  end;
  capture_due := false;
  undefine capture_stage;

  fu_busy := false;
  undefine fu_index;
  undefine fu_cycle;
  clear_flip_unit();

  undefine read_valid;
  undefine read_address;
  undefine write_valid;
  undefine write_address;
  undefine write_value;
  undefine plane_used;
end;

ruleset errors: errors_t do
  startstate "frame loaded"
    init(errors);
  end;
end;

ruleset choice: choice_t do
  rule "cycle"
    phase != DONE
    & (choice = 0 | (fu_busy & fu_cycle = 0 & !touched[stage[DEPTH][fu_index].component]))
  ==>
  var
    last: boolean;
    ending: boolean;
  begin
    open_ports();

    if capture_due then
      capture();
    end;

    if slot_first & phase = ISSUE then
      issue_read();
    end;

    last := false;
    if fu_busy then
      flip_unit_step(choice, last);
    end;

    close_ports();

    -- end of proposal
    ending := !fu_busy;
    if last then
      retire();
      clear_flip_unit();
      fu_busy := false;
      for d: decoder_t do
        if !fu_busy & d > fu_index & stage[DEPTH][d].valid then
          fu_index := d;
          fu_busy := true;
        end;
      end;
      if fu_busy then
        fu_cycle := 0;
      else
        undefine fu_index;
        undefine fu_cycle;
        ending := true;
      end;
    end;

    if ending then
      advance();
    else
      slot_first := false;
    end;
  end;
end;

ruleset errors: errors_t do
  rule "next frame"
    phase = DONE
  ==>
  begin
    init(errors);
  end;
end;
