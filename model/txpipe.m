const
  LINE_WORDS : 3;
  POSITIONS : 3;
  STREAM_WORDS : 6;
  SLOTS : 3;
  TEMPLATES : 8;

  SEQ_MOD : 4;
  SERIAL_MOD : 8;
  WINDOW : 2;
  STAGE_ENTRIES : 3;

  RSP_QUEUE : 2;
  RSP_INDEX : 2;
  RSP_CREDITS : 1;
  LINE_CREDITS : 1;

  -- tx_ack choices
  ACK_NONE : 0;
  ACK_ACK : 1;
  ACK_NAK : 2;
  ACK_TIMEOUT : 3;

  -- credit returns from the host
  EVENT_NONE : 0;
  EVENT_LINE_CREDIT : 1;
  EVENT_RSP_CREDIT : 2;

type
  seq_t : 0..SEQ_MOD-1;
  serial_t : 0..SERIAL_MOD-1;
  slots_t : 0..SLOTS;
  position_t : 0..POSITIONS-1;
  template_t : 0..TEMPLATES-1;

  body_t : record
    serial : serial_t;
    r : slots_t;
    s : slots_t;
    start : position_t;
    rsp_start : 0..RSP_INDEX-1;
  end;

  flit_t : record
    seq : seq_t;
    replayed : boolean;
    body : body_t;
  end;

  choice_t : record
    valid : boolean;
    flit : flit_t;
  end;

  host_t : record
    expected : seq_t;
    expected_serial : serial_t;
    nak_pending : boolean;
    position : position_t;
    rsp : 0..RSP_INDEX-1;
    reads_owed : 0..RSP_QUEUE;
    ack_owed : boolean;
    nak_owed : boolean;
    nak_seq : seq_t;
    line_owed : 0..LINE_CREDITS;
    rsp_owed : 0..RSP_CREDITS;
  end;

var
  -- stream queue
  present : 0..STREAM_WORDS;
  arriving : boolean;
  head : position_t;

  -- response queue
  rsp_count : 0..RSP_QUEUE;
  rsp_next : 0..RSP_INDEX-1;

  -- credits
  rsp_credits : 0..RSP_CREDITS;
  line_credits : 0..LINE_CREDITS;

  -- choice register and output stage
  choice : choice_t;
  stage : array [0..STAGE_ENTRIES-1] of flit_t;
  staged : 0..STAGE_ENTRIES;

  -- sequence, window and replay
  next_seq : seq_t;
  next_serial : serial_t;
  oldest : seq_t;
  unacked : 0..WINDOW;
  replaying : boolean;
  pointer : seq_t;
  sent : array [seq_t] of body_t;
  ram : array [seq_t] of body_t;
  write_valid : boolean;
  write_seq : seq_t;
  write_body : body_t;

  host : host_t;
  lossy : boolean;

function distance(origin : seq_t; target : seq_t) : 0..SEQ_MOD-1;
begin
  return (target + SEQ_MOD - origin) % SEQ_MOD;
end;

-- templates

function template_r(t : template_t) : slots_t;
begin
  switch t
    case 4, 7: return 1;
    case 5: return 2;
    case 6: return 3;
  else
    return 0;
  endswitch;
end;

function template_s(t : template_t) : slots_t;
begin
  switch t
    case 1, 5: return 1;
    case 2, 4: return 2;
    case 3: return 3;
  else
    return 0;
  endswitch;
end;

function template_enabled(t : template_t) : boolean;
begin
  return true;
end;

-- stream geometry

function header_offset(p : position_t) : 0..LINE_WORDS-1;
begin
  return (LINE_WORDS - p % LINE_WORDS) % LINE_WORDS;
end;

function has_header(p : position_t; s : slots_t) : boolean;
begin
  return s > header_offset(p);
end;

-- every line is the last line of its read here
function has_last_data(p : position_t; s : slots_t) : boolean;
var
  offset : 0..LINE_WORDS-1;
begin
  offset := header_offset(p);
  if offset = 0 then
    return s > LINE_WORDS - 1;
  else
    return s > offset - 1;
  endif;
end;

-- registered flags

function stream_ready() : 0..SLOTS;
var
  words : 0..STREAM_WORDS + LINE_WORDS;
begin
  words := present + (arriving ? LINE_WORDS : 0);
  if choice.valid & !choice.flit.replayed then
    words := words - choice.flit.body.s;
  endif;
  return (words > SLOTS ? SLOTS : words);
end;

function responses_ready() : 0..SLOTS;
begin
  return (rsp_count > SLOTS ? SLOTS : rsp_count);
end;

function rsp_room() : boolean;
begin
  return rsp_count <= RSP_QUEUE - 2;
end;

function skid_room() : boolean;
begin
  return staged <= STAGE_ENTRIES - 2;
end;

function window_full() : boolean;
begin
  return unacked >= WINDOW;
end;

function fits(t : template_t) : boolean;
var
  r : slots_t;
  s : slots_t;
begin
  r := template_r(t);
  s := template_s(t);
  return template_enabled(t)
       & r <= responses_ready() & r <= rsp_credits
       & s <= stream_ready()
       & (!has_header(head, s) | line_credits > 0)
       & (!has_last_data(head, s) | rsp_room());
end;

-- most slots, then most R slots
function pick() : 0..TEMPLATES;
var
  best : 0..TEMPLATES;
  used : 0..SLOTS;
begin
  best := TEMPLATES;
  for t : template_t do
    if t != 0 & fits(t) then
      if best = TEMPLATES then
        best := t;
      else
        used := template_r(best) + template_s(best);
        if template_r(t) + template_s(t) > used
           | (template_r(t) + template_s(t) = used & template_r(t) > template_r(best)) then
          best := t;
        endif;
      endif;
    endif;
  end;
  return best;
end;

-- a new flit that is not yet in the replay buffer
function write_outstanding() : boolean;
begin
  return write_valid
       | (choice.valid & !choice.flit.replayed)
       | exists i : 0..STAGE_ENTRIES-1 do i < staged & !stage[i].replayed end;
end;

-- credits still travelling in flits the host has not taken
function untaken_headers() : 0..WINDOW;
var
  total : 0..WINDOW;
begin
  total := 0;
  for i := 0 to SEQ_MOD - 1 do
    if i < distance(host.expected, next_seq) then
      if has_header(sent[(host.expected + i) % SEQ_MOD].start, sent[(host.expected + i) % SEQ_MOD].s) then
        total := total + 1;
      endif;
    endif;
  end;
  return total;
end;

function untaken_responses() : 0..WINDOW * SLOTS;
var
  total : 0..WINDOW * SLOTS;
begin
  total := 0;
  for i := 0 to SEQ_MOD - 1 do
    if i < distance(host.expected, next_seq) then
      total := total + sent[(host.expected + i) % SEQ_MOD].r;
    endif;
  end;
  return total;
end;

-- host receive rules
procedure host_receive(f : flit_t);
var
  ahead : 0..SEQ_MOD-1;
begin
  ahead := distance(host.expected, f.seq);
  if ahead = 0 then
    assert f.body.serial = host.expected_serial "flit taken twice or out of order";
    assert f.body.start = host.position "stream word lost or repeated";
    assert f.body.rsp_start = host.rsp "response lost or repeated";
    assert f.body.r <= host.reads_owed "read response ahead of its data";
    host.reads_owed := host.reads_owed - f.body.r;
    if has_last_data(f.body.start, f.body.s) then
      host.reads_owed := host.reads_owed + 1;
    endif;
    host.position := (host.position + f.body.s) % POSITIONS;
    host.rsp := (host.rsp + f.body.r) % RSP_INDEX;
    if has_header(f.body.start, f.body.s) then
      host.line_owed := host.line_owed + 1;
    endif;
    host.rsp_owed := host.rsp_owed + f.body.r;
    host.expected := (host.expected + 1) % SEQ_MOD;
    host.expected_serial := (host.expected_serial + 1) % SERIAL_MOD;
    host.nak_pending := false;
    host.ack_owed := true;
  elsif ahead < SEQ_MOD / 2 then
    if !host.nak_pending then
      host.nak_pending := true;
      host.nak_owed := true;
      host.nak_seq := host.expected;
    endif;
  else
    host.ack_owed := true;
  endif;
end;

-- window

procedure release(last : seq_t);
var
  count : 0..WINDOW;
  skipped : boolean;
begin
  count := distance(oldest, last) + 1;
  skipped := replaying & distance(oldest, pointer) < count;
  for i := 0 to WINDOW - 1 do
    if i < count then
      undefine sent[(oldest + i) % SEQ_MOD];
      undefine ram[(oldest + i) % SEQ_MOD];
    endif;
  end;
  oldest := (last + 1) % SEQ_MOD;
  unacked := unacked - count;
  if skipped then
    if unacked = 0 then
      replaying := false;
      undefine pointer;
    else
      pointer := oldest;
    endif;
  endif;
end;

procedure start_replay(n : seq_t);
begin
  if n != oldest then
    release((n + SEQ_MOD - 1) % SEQ_MOD);
  endif;
  replaying := true;
  pointer := n;
end;

-- one clock cycle
procedure clock(ready : boolean; lose : boolean; issue : boolean; event : 0..2; ack : 0..3);
var
  chosen : 0..TEMPLATES;
  read_now : boolean;
  next_choice : choice_t;
  r : slots_t;
  s : slots_t;
  body : body_t;
  read_rsp : boolean;
  moved : flit_t;
  ack_seq : seq_t;
begin
  -- choice from registered flags
  undefine next_choice;
  next_choice.valid := false;
  read_now := false;
  chosen := TEMPLATES;
  read_rsp := false;
  if replaying then
    -- the replay waits for every new flit to leave and be written, because the buffer is written only then
    if skid_room() & !write_outstanding() then
      read_now := true;
    endif;
  elsif !window_full() & skid_room() then
    chosen := pick();
  endif;

  -- replay buffer read, captured at the coming edge
  if read_now then
    assert !write_valid "replay buffer read and write in one cycle";
    assert ram[pointer] = sent[pointer] "replayed flit differs from the original";
    next_choice.valid := true;
    next_choice.flit.seq := pointer;
    next_choice.flit.replayed := true;
    next_choice.flit.body := ram[pointer];
  endif;

  -- new flit
  if chosen != TEMPLATES then
    r := template_r(chosen);
    s := template_s(chosen);
    undefine body;
    body.serial := next_serial;
    body.r := r;
    body.s := s;
    body.start := head;
    body.rsp_start := rsp_next;
    next_choice.valid := true;
    next_choice.flit.seq := next_seq;
    next_choice.flit.replayed := false;
    next_choice.flit.body := body;
    read_rsp := has_last_data(head, s);
  endif;

  -- replay buffer write of the flit that left in the last cycle
  if write_valid then
    ram[write_seq] := write_body;
  endif;
  write_valid := false;
  undefine write_seq;
  undefine write_body;

  -- output stage, steered by ltx_ready
  if staged > 0 & ready then
    if !lose then
      host_receive(stage[0]);
    endif;
    if !stage[0].replayed then
      write_valid := true;
      write_seq := stage[0].seq;
      write_body := stage[0].body;
    endif;
    for i := 0 to STAGE_ENTRIES - 1 do
      if i + 1 < staged then
        stage[i] := stage[i + 1];
      endif;
    end;
    staged := staged - 1;
    undefine stage[staged];
  endif;

  -- slot mux into the output stage
  if choice.valid then
    moved := choice.flit;
    if !moved.replayed then
      assert moved.body.s <= present "slot mux reads a stream word not yet present";
      present := present - moved.body.s;
    endif;
    assert staged < STAGE_ENTRIES "flit chosen with nowhere to go";
    stage[staged] := moved;
    staged := staged + 1;
  endif;
  choice := next_choice;

  -- stream arrivals
  if arriving then
    present := present + LINE_WORDS;
  endif;
  arriving := issue;

  -- state of the new flit
  if chosen != TEMPLATES then
    head := (head + s) % POSITIONS;
    rsp_count := rsp_count - r;
    rsp_next := (rsp_next + r) % RSP_INDEX;
    rsp_credits := rsp_credits - r;
    if has_header(body.start, s) then
      line_credits := line_credits - 1;
    endif;
    sent[next_seq] := body;
    next_seq := (next_seq + 1) % SEQ_MOD;
    next_serial := (next_serial + 1) % SERIAL_MOD;
    unacked := unacked + 1;
  endif;

  -- the read's R enters the queue
  if read_rsp then
    assert rsp_count < RSP_QUEUE "response queue overflow";
    rsp_count := rsp_count + 1;
  endif;

  -- replay pointer
  if read_now then
    pointer := (pointer + 1) % SEQ_MOD;
    if pointer = next_seq then
      replaying := false;
      undefine pointer;
    endif;
  endif;

  -- acknowledgement, nak or time-out seen in this cycle
  if ack = ACK_ACK then
    ack_seq := (host.expected + SEQ_MOD - 1) % SEQ_MOD;
    host.ack_owed := false;
    if unacked > 0 & distance(oldest, ack_seq) < unacked then
      release(ack_seq);
    endif;
  elsif ack = ACK_NAK then
    ack_seq := host.nak_seq;
    host.nak_owed := false;
    undefine host.nak_seq;
    if unacked > 0 & distance(oldest, ack_seq) < unacked then
      start_replay(ack_seq);
    endif;
  elsif ack = ACK_TIMEOUT then
    start_replay(oldest);
  endif;

  -- credit returns
  switch event
    case EVENT_LINE_CREDIT:
      host.line_owed := host.line_owed - 1;
      line_credits := line_credits + 1;
    case EVENT_RSP_CREDIT:
      host.rsp_owed := host.rsp_owed - 1;
      rsp_credits := rsp_credits + 1;
  else
  endswitch;
end;

startstate "reset"
begin
  present := 0;
  arriving := false;
  head := 0;
  rsp_count := 0;
  rsp_next := 0;
  rsp_credits := RSP_CREDITS;
  line_credits := LINE_CREDITS;
  undefine choice;
  choice.valid := false;
  undefine stage;
  staged := 0;
  next_seq := 0;
  next_serial := 0;
  oldest := 0;
  unacked := 0;
  replaying := false;
  undefine pointer;
  undefine sent;
  undefine ram;
  write_valid := false;
  undefine write_seq;
  undefine write_body;
  undefine host;
  host.expected := 0;
  host.expected_serial := 0;
  host.nak_pending := false;
  host.position := 0;
  host.rsp := 0;
  host.reads_owed := 0;
  host.ack_owed := false;
  host.nak_owed := false;
  host.line_owed := 0;
  host.rsp_owed := 0;
  lossy := true;
end;

function drained() : boolean;
begin
  return present = 0 & !arriving & !choice.valid & staged = 0 & unacked = 0
       & rsp_count = 0 & !replaying;
end;

-- after losses end the link and host cooperate, so a state that cannot move is a deadlock
function cooperative(ready : boolean; lose : boolean; issue : boolean;
                     event : 0..2; ack : 0..3) : boolean;
begin
  return ready & !lose & !issue
       & event = (host.line_owed > 0 ? EVENT_LINE_CREDIT
                  : (host.rsp_owed > 0 ? EVENT_RSP_CREDIT : EVENT_NONE))
       & ack = (host.nak_owed ? ACK_NAK
                : (host.ack_owed ? ACK_ACK
                   : (unacked > 0 & !replaying & !choice.valid & staged = 0 ? ACK_TIMEOUT : ACK_NONE)));
end;

ruleset ready : boolean; lose : boolean; issue : boolean; event : 0..2; ack : 0..3 do
  rule "cycle"
    (lossy | (!drained() & cooperative(ready, lose, issue, event, ack)))
    &
    (!lose | (lossy & staged > 0 & ready))
    & (!issue | present + (arriving ? LINE_WORDS : 0) + LINE_WORDS <= STREAM_WORDS)
    & (event != EVENT_LINE_CREDIT | host.line_owed > 0)
    & (event != EVENT_RSP_CREDIT | host.rsp_owed > 0)
    & (ack != ACK_ACK | (host.ack_owed & !host.nak_owed))
    & (ack != ACK_NAK | host.nak_owed)
    & (ack != ACK_TIMEOUT | (unacked > 0 & !replaying & !host.ack_owed & !host.nak_owed))
  ==>
  begin
    clock(ready, lose, issue, event, ack);
  end;
end;

rule "losses end"
  lossy
==>
begin
  lossy := false;
end;

rule "traffic resumes"
  !lossy & drained()
==>
begin
  lossy := true;
end;

invariant "line credits conserved"
  line_credits + untaken_headers() + host.line_owed = LINE_CREDITS;

invariant "response credits conserved"
  rsp_credits + untaken_responses() + host.rsp_owed = RSP_CREDITS;
