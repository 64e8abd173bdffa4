const
  COMPONENTS: 4;
  DECODERS: 2;
  GROUPS: 2;
  DEPTH: 2;
  MAX_PASSES: 3;
  MAX_WRITES: 4;

type
  component_t: 0..COMPONENTS - 1;
  decoder_t: 0..DECODERS - 1;
  group_t: 0..GROUPS - 1;
  version_t: 0..MAX_WRITES;
  pass_t: 0..MAX_PASSES;
  slot_t: 0..DEPTH - 1;
  fill_t: 0..DEPTH;
  retire_t: 0..COMPONENTS - 1;
  retire_fill_t: 0..COMPONENTS;
  choice_t: 0..6;
  members: array [component_t] of boolean;

  decode_kind: enum { DECODE, BUBBLE };
  outcome_t: enum { STALE, NOTHING, VETO, VETO_BACKTRACKED, COMMIT, BACKTRACK };

  -- issue to decoder
  decode_message: record
    kind: decode_kind;
    component: component_t;
    version: version_t;
    pass: pass_t;
  end;

  -- decoder to flip unit
  proposal_message: record
    kind: decode_kind;
    component: component_t;
    version: version_t;
    pass: pass_t;
    flips: members;
  end;

  -- flip unit to issue
  retire_message: record
    component: component_t;
    pass: pass_t;
    written: members;
    pending: members;
  end;

  decode_channel: record
    count: fill_t;
    slots: array [slot_t] of decode_message;
  end;

  proposal_channel: record
    count: fill_t;
    slots: array [slot_t] of proposal_message;
  end;

  retire_channel: record
    count: retire_fill_t;
    slots: array [retire_t] of retire_message;
  end;

  phase_t: enum { SNAPSHOT, ISSUE, WAIT, DONE };

var
  -- issue stage
  phase: phase_t;
  group: group_t;
  passes: pass_t;
  pending: members;
  snapshot: members;
  in_flight: members;

  -- syndrome words
  touched: members;
  backtracked: members;
  version: array [component_t] of version_t;

  -- decoders and flip unit
  to_decoder: array [decoder_t] of decode_channel;
  to_flip_unit: array [decoder_t] of proposal_channel;
  turn: decoder_t;
  last_retired: component_t;

  to_issue: retire_channel;

function nobody(): members;
var
  result: members;
begin
  for x: component_t do
    result[x] := false;
  end;
  return result;
end;

function size(set: members): 0..COMPONENTS;
var
  n: 0..COMPONENTS;
begin
  n := 0;
  for x: component_t do
    if set[x] then
      n := n + 1;
    end;
  end;
  return n;
end;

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

function group_pending(g: group_t): boolean;
begin
  return exists d: decoder_t do snapshot[g * DECODERS + d] end;
end;

-- bubbles of the last slot can still be queued when a pass starts, and they carry no result
function results_in_flight(): boolean;
begin
  return size(in_flight) > 0 | to_issue.count > 0
    | exists d: decoder_t do
        exists i: slot_t do
          (i < to_decoder[d].count & to_decoder[d].slots[i].kind = DECODE)
          | (i < to_flip_unit[d].count & to_flip_unit[d].slots[i].kind = DECODE)
        end
      end;
end;

procedure write_word(x: component_t);
begin
  assert "version counter too small for one pass" version[x] < MAX_WRITES;
  version[x] := version[x] + 1;
  if in_flight[x] then
    touched[x] := true;
  end;
end;

procedure init(initial: members);
begin
  phase := SNAPSHOT;
  undefine group;
  passes := 0;
  pending := initial;
  undefine snapshot;
  in_flight := nobody();
  undefine touched;
  backtracked := nobody();
  undefine version;
  for d: decoder_t do
    to_decoder[d].count := 0;
    undefine to_decoder[d].slots;
    to_flip_unit[d].count := 0;
    undefine to_flip_unit[d].slots;
  end;
  turn := 0;
  undefine last_retired;
  to_issue.count := 0;
  undefine to_issue.slots;
end;

ruleset p0: boolean; p1: boolean; p2: boolean; p3: boolean do
  startstate "frame loaded"
  var
    initial: members;
  begin
    initial[0] := p0;
    initial[1] := p1;
    initial[2] := p2;
    initial[3] := p3;
    init(initial);
  end;
end;

-- issue stage

rule "issue takes the snapshot"
  phase = SNAPSHOT
==>
var
  found: boolean;
begin
  assert "a pass starts before the previous pass retired" !results_in_flight();
  cover "pass starts with a bubble still queued"
    exists d: decoder_t do to_decoder[d].count > 0 | to_flip_unit[d].count > 0 end;
  undefine last_retired;
  undefine touched;
  for x: component_t do
    version[x] := 0;
  end;

  if passes = MAX_PASSES | size(pending) = 0 then
    phase := DONE;
    undefine version;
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
end;

rule "issue sends a slot"
  phase = ISSUE & forall d: decoder_t do to_decoder[d].count < DEPTH end
==>
var
  c: component_t;
  message: decode_message;
  found: boolean;
begin
  for d: decoder_t do
    c := group * DECODERS + d;
    if snapshot[c] then
      message.kind := DECODE;
      message.component := c;
      message.version := version[c];
      message.pass := passes;
      touched[c] := false;
      in_flight[c] := true;
    else
      undefine message;
      message.kind := BUBBLE;
    end;
    to_decoder[d].slots[to_decoder[d].count] := message;
    to_decoder[d].count := to_decoder[d].count + 1;
  end;

  found := false;
  for g: group_t do
    if !found & g > group & group_pending(g) then
      group := g;
      found := true;
    end;
  end;
  if !found then
    phase := WAIT;
    undefine group;
    undefine snapshot;
  end;
end;

rule "issue sees the pass retired"
  phase = WAIT & size(in_flight) = 0
==>
begin
  phase := SNAPSHOT;
end;

rule "issue takes a retire"
  to_issue.count > 0
==>
var
  message: retire_message;
begin
  message := to_issue.slots[0];
  for i: retire_t do
    if i + 1 < to_issue.count then
      to_issue.slots[i] := to_issue.slots[i + 1];
    end;
  end;
  to_issue.count := to_issue.count - 1;
  undefine to_issue.slots[to_issue.count];

  switch phase
    case ISSUE, WAIT:
      assert "retire from another pass" message.pass = passes;
      assert "retire of a component not in flight" in_flight[message.component];
      in_flight[message.component] := false;
      for x: component_t do
        if message.written[x] then
          pending[x] := message.pending[x];
        end;
      end;
  else
    error "retire while no pass is open";
  end;
end;

-- decoders

ruleset d: decoder_t; choice: choice_t do
  rule "decoder proposes"
    to_decoder[d].count > 0 & to_flip_unit[d].count < DEPTH
    & (choice = 0 | to_decoder[d].slots[0].kind = DECODE)
  ==>
  var
    input: decode_message;
    output: proposal_message;
  begin
    input := to_decoder[d].slots[0];
    for i: slot_t do
      if i + 1 < to_decoder[d].count then
        to_decoder[d].slots[i] := to_decoder[d].slots[i + 1];
      end;
    end;
    to_decoder[d].count := to_decoder[d].count - 1;
    undefine to_decoder[d].slots[to_decoder[d].count];

    undefine output;
    switch input.kind
      case BUBBLE:
        output.kind := BUBBLE;
      case DECODE:
        assert "decoder given another decoder's component" input.component % DECODERS = d;
        output.kind := DECODE;
        output.component := input.component;
        output.version := input.version;
        output.pass := input.pass;
        output.flips := proposal(input.component, choice);
    else
      error "unexpected message at a decoder";
    end;
    to_flip_unit[d].slots[to_flip_unit[d].count] := output;
    to_flip_unit[d].count := to_flip_unit[d].count + 1;
  end;
end;

-- flip unit

-- verdict: 0 commit, 1 veto, 2 to 5 an anchor on the first or second proposed bit, with the
-- other component's log empty (2, 3) or holding a bit with each remaining component (4, 5)
ruleset verdict: 0..5 do
  rule "flip unit retires a proposal"
    to_flip_unit[turn].count > 0 & to_issue.count < COMPONENTS
  ==>
  var
    message: proposal_message;
    retire: retire_message;
    c: component_t;
    o: component_t;
    outcome: outcome_t;
    stale: boolean;
    k: 0..3;
  begin
    message := to_flip_unit[turn].slots[0];
    if message.kind = BUBBLE then
      assume "one firing per bubble" verdict = 0;
    end;

    for i: slot_t do
      if i + 1 < to_flip_unit[turn].count then
        to_flip_unit[turn].slots[i] := to_flip_unit[turn].slots[i + 1];
      end;
    end;
    to_flip_unit[turn].count := to_flip_unit[turn].count - 1;
    undefine to_flip_unit[turn].slots[to_flip_unit[turn].count];

    if message.kind = DECODE then
      c := message.component;
      assert "proposal reaches the flip unit from the wrong decoder" c % DECODERS = turn;
      assert "proposal from another pass" message.pass = passes;
      if !isundefined(last_retired) then
        assert "proposals retire out of component order" c > last_retired;
      end;
      last_retired := c;
      stale := touched[c];
      undefine touched[c];

      -- choose the outcome
      if stale then
        outcome := STALE;
      elsif size(message.flips) = 0 then
        outcome := NOTHING;
      elsif verdict = 0 then
        outcome := COMMIT;
      elsif verdict = 1 then
        outcome := VETO;
      else
        k := 0;
        undefine o;
        for x: component_t do
          if message.flips[x] then
            if k = (verdict - 2) % 2 then
              o := x;
            end;
            k := k + 1;
          end;
        end;
        if isundefined(o) then
          outcome := VETO;
        elsif backtracked[o] then
          outcome := VETO_BACKTRACKED;
        else
          outcome := BACKTRACK;
        end;
      end;

      if outcome = STALE | outcome = NOTHING then
        assume "one firing without a verdict" verdict = 0;
      end;
      switch outcome
        case STALE: cover "stale proposal dropped" true;
        case VETO_BACKTRACKED: cover "veto, other component already backtracked" true;
        case BACKTRACK: cover "backtrack of a component still in flight" in_flight[o] & o > c;
      else
      end;

      retire.component := c;
      retire.pass := message.pass;
      -- a written crossing word is taken to be nonzero
      retire.written := nobody();
      retire.pending := nobody();
      switch outcome
        case COMMIT:
          assert "stale proposal committed" version[c] = message.version;
          write_word(c);
          retire.written[c] := true;
          for x: component_t do
            if message.flips[x] then
              write_word(x);
              retire.written[x] := true;
              retire.pending[x] := true;
            end;
          end;
        case BACKTRACK:
          write_word(o);
          backtracked[o] := true;
          retire.written[o] := true;
          retire.pending[o] := true;
          if verdict >= 4 then
            for x: component_t do
              if x != o then
                write_word(x);
                retire.written[x] := true;
                retire.pending[x] := true;
              end;
            end;
          end;
      else
      end;

      to_issue.slots[to_issue.count] := retire;
      to_issue.count := to_issue.count + 1;
    end;

    if turn = DECODERS - 1 then
      turn := 0;
    else
      turn := turn + 1;
    end;
  end;
end;

rule "next frame"
  phase = DONE
==>
begin
  init(pending);
end;
