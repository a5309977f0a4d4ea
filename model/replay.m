const
  SEQ_MOD : 4;
  WINDOW : 2;
  SERIAL_MOD : 8;
  LINK_DEPTH : 1;
  ACK_DEPTH : 1;

  TAGS : 1;
  MAX_LENGTH : 1;
  CMD_CREDITS : 1;
  TABLE_ENTRIES : 1;
  QUEUE_DEPTH : 1;
  RDB_LINES : 1;
  RSP_CREDITS : 1;
  LINE_CREDITS : 1;

  -- REPLAY_TIMEOUT 0 at stepping A1, and a nonzero write by software at any time
  TIMEOUT_OFF : false;
  NONZERO_WRITE : false;

type
  seq_t : 0..SEQ_MOD-1;
  serial_t : 0..SERIAL_MOD-1;
  tag_t : 0..TAGS-1;
  length_t : 1..MAX_LENGTH;
  index_t : 0..MAX_LENGTH-1;
  entry_t : 0..TABLE_ENTRIES-1;

  command_t : record
    tag : tag_t;
    length : length_t;
  end;

  line_t : record
    tag : tag_t;
    index : index_t;
    last : boolean;
  end;

  -- fields of the other direction stay undefined
  flit_t : record
    seq : seq_t;
    serial : serial_t;
    cmd_credits : 0..CMD_CREDITS;
    has_response : boolean;
    response : tag_t;
    has_line : boolean;
    line : line_t;
    rsp_credits : 0..RSP_CREDITS;
    line_credits : 0..LINE_CREDITS;
    has_command : boolean;
    command : command_t;
  end;

  link_t : record
    count : 0..LINK_DEPTH;
    slot : array [0..LINK_DEPTH-1] of flit_t;
  end;

  ack_t : record
    nak : boolean;
    seq : seq_t;
  end;

  acks_t : record
    count : 0..ACK_DEPTH;
    slot : array [0..ACK_DEPTH-1] of ack_t;
  end;

  sender_t : record
    next_seq : seq_t;
    next_serial : serial_t;
    oldest : seq_t;
    unacked : 0..WINDOW;
    replaying : boolean;
    pointer : seq_t;
    buffer : array [seq_t] of flit_t;
  end;

  receiver_t : record
    expected : seq_t;
    expected_serial : serial_t;
    nak_pending : boolean;
  end;

  entry_state_t : record
    valid : boolean;
    tag : tag_t;
    length : length_t;
    issued : boolean;
    returned : 0..MAX_LENGTH;
  end;

  block_t : record
    rx : receiver_t;
    tx : sender_t;
    rsp_credits : 0..RSP_CREDITS;
    line_credits : 0..LINE_CREDITS;
    cmd_outstanding : 0..CMD_CREDITS;
    cmd_due : 0..CMD_CREDITS;
    table : array [entry_t] of entry_state_t;
    queue : array [0..QUEUE_DEPTH-1] of entry_t;
    queued : 0..QUEUE_DEPTH;
    rdb_used : 0..RDB_LINES;
    ready : array [0..RDB_LINES-1] of line_t;
    ready_count : 0..RDB_LINES;
    responses : array [0..TAGS-1] of tag_t;
    response_count : 0..TAGS;
  end;

  host_tag_t : record
    outstanding : boolean;
    length : length_t;
    received : 0..MAX_LENGTH;
  end;

  host_t : record
    rx : receiver_t;
    tx : sender_t;
    cmd_credits : 0..CMD_CREDITS;
    tags : array [tag_t] of host_tag_t;
    rsp_due : 0..RSP_CREDITS;
    line_due : 0..LINE_CREDITS;
  end;

var
  block : block_t;
  host : host_t;
  ltx : link_t;
  lrx : link_t;
  lrx_ack : acks_t;
  ltx_ack : acks_t;
  lossy : boolean;
  timeout_on : boolean;

function distance(origin : seq_t; target : seq_t) : 0..SEQ_MOD-1;
begin
  return (target + SEQ_MOD - origin) % SEQ_MOD;
end;

-- link queues

procedure push_flit(var link : link_t; f : flit_t);
begin
  link.slot[link.count] := f;
  link.count := link.count + 1;
end;

procedure pop_flit(var link : link_t);
begin
  for i := 0 to LINK_DEPTH - 1 do
    if i + 1 < link.count then
      link.slot[i] := link.slot[i + 1];
    endif;
  end;
  link.count := link.count - 1;
  undefine link.slot[link.count];
end;

procedure push_ack(var acks : acks_t; nak : boolean; seq : seq_t);
begin
  acks.slot[acks.count].nak := nak;
  acks.slot[acks.count].seq := seq;
  acks.count := acks.count + 1;
end;

procedure pop_ack(var acks : acks_t);
begin
  for i := 0 to ACK_DEPTH - 1 do
    if i + 1 < acks.count then
      acks.slot[i] := acks.slot[i + 1];
    endif;
  end;
  acks.count := acks.count - 1;
  undefine acks.slot[acks.count];
end;

-- sender

procedure send_new(var tx : sender_t; var link : link_t; f : flit_t);
var
  g : flit_t;
begin
  g := f;
  g.seq := tx.next_seq;
  g.serial := tx.next_serial;
  tx.buffer[tx.next_seq] := g;
  push_flit(link, g);
  tx.next_seq := (tx.next_seq + 1) % SEQ_MOD;
  tx.next_serial := (tx.next_serial + 1) % SERIAL_MOD;
  tx.unacked := tx.unacked + 1;
end;

procedure end_replay(var tx : sender_t);
begin
  tx.replaying := false;
  undefine tx.pointer;
end;

procedure send_replay(var tx : sender_t; var link : link_t);
begin
  push_flit(link, tx.buffer[tx.pointer]);
  tx.pointer := (tx.pointer + 1) % SEQ_MOD;
  if tx.pointer = tx.next_seq then
    end_replay(tx);
  endif;
end;

-- releases the oldest flits up to and including last
procedure release(var tx : sender_t; last : seq_t);
var
  count : 0..WINDOW;
  skipped : boolean;
begin
  count := distance(tx.oldest, last) + 1;
  skipped := tx.replaying & distance(tx.oldest, tx.pointer) < count;
  for i := 0 to WINDOW - 1 do
    if i < count then
      undefine tx.buffer[(tx.oldest + i) % SEQ_MOD];
    endif;
  end;
  tx.oldest := (last + 1) % SEQ_MOD;
  tx.unacked := tx.unacked - count;

  -- a replay skips the flits that an acknowledgement releases under it
  if skipped then
    if tx.unacked = 0 then
      end_replay(tx);
    else
      tx.pointer := tx.oldest;
    endif;
  endif;
end;

procedure take_ack(var tx : sender_t; m : ack_t);
begin
  if tx.unacked > 0 & distance(tx.oldest, m.seq) < tx.unacked then
    if m.nak then
      if m.seq != tx.oldest then
        release(tx, (m.seq + SEQ_MOD - 1) % SEQ_MOD);
      endif;
      tx.replaying := true;
      tx.pointer := m.seq;
    else
      release(tx, m.seq);
    endif;
  endif;
end;

procedure time_out(var tx : sender_t);
begin
  tx.replaying := true;
  tx.pointer := tx.oldest;
end;

-- receiver

procedure receive(var rx : receiver_t; f : flit_t; var acks : acks_t; var taken : boolean);
var
  ahead : 0..SEQ_MOD-1;
begin
  ahead := distance(rx.expected, f.seq);
  taken := false;
  if ahead = 0 then
    assert f.serial = rx.expected_serial "flit taken twice or out of order";
    push_ack(acks, false, f.seq);
    rx.expected := (rx.expected + 1) % SEQ_MOD;
    rx.expected_serial := (rx.expected_serial + 1) % SERIAL_MOD;
    rx.nak_pending := false;
    taken := true;
  elsif ahead < SEQ_MOD / 2 then
    if !rx.nak_pending then
      push_ack(acks, true, rx.expected);
      rx.nak_pending := true;
    endif;
  else
    push_ack(acks, false, (rx.expected + SEQ_MOD - 1) % SEQ_MOD);
  endif;
end;

procedure init_sender(var tx : sender_t);
begin
  undefine tx;
  tx.next_seq := 0;
  tx.next_serial := 0;
  tx.oldest := 0;
  tx.unacked := 0;
  tx.replaying := false;
end;

procedure init_receiver(var rx : receiver_t);
begin
  rx.expected := 0;
  rx.expected_serial := 0;
  rx.nak_pending := false;
end;

-- block side

function free_entries() : 0..TABLE_ENTRIES;
var
  free : 0..TABLE_ENTRIES;
begin
  free := 0;
  for e : entry_t do
    if !block.table[e].valid then
      free := free + 1;
    endif;
  end;
  return free;
end;

procedure accept_command(c : command_t);
var
  found : boolean;
  entry : entry_t;
begin
  assert block.cmd_outstanding > 0 "command without a credit";
  block.cmd_outstanding := block.cmd_outstanding - 1;
  found := false;
  for e : entry_t do
    if !found & !block.table[e].valid then
      found := true;
      entry := e;
    endif;
  end;
  assert found "command with no free table entry";
  assert block.queued < QUEUE_DEPTH "command queue overflow";
  block.table[entry].valid := true;
  block.table[entry].tag := c.tag;
  block.table[entry].length := c.length;
  block.table[entry].issued := false;
  block.table[entry].returned := 0;
  block.queue[block.queued] := entry;
  block.queued := block.queued + 1;
end;

function response_fits() : boolean;
begin
  return block.response_count > 0 & block.rsp_credits > 0;
end;

function line_fits() : boolean;
begin
  return block.ready_count > 0 & block.line_credits > 0;
end;

-- host side

function free_tag_exists() : boolean;
begin
  for t : tag_t do
    if !host.tags[t].outstanding then
      return true;
    endif;
  end;
  return false;
end;

function first_free_tag() : tag_t;
begin
  for t : tag_t do
    if !host.tags[t].outstanding then
      return t;
    endif;
  end;
  error "no free host tag";
end;

function host_can_start() : boolean;
begin
  return !host.tx.replaying & host.tx.unacked < WINDOW & lrx.count < LINK_DEPTH;
end;

procedure host_send(has_command : boolean; c : command_t);
var
  f : flit_t;
begin
  undefine f;
  f.rsp_credits := host.rsp_due;
  f.line_credits := host.line_due;
  host.rsp_due := 0;
  host.line_due := 0;
  f.has_command := has_command;
  if has_command then
    f.command := c;
    host.cmd_credits := host.cmd_credits - 1;
    host.tags[c.tag].outstanding := true;
    host.tags[c.tag].length := c.length;
    host.tags[c.tag].received := 0;
  endif;
  send_new(host.tx, lrx, f);
end;

-- credit accounting

-- credits held by flits that the far receiver has not taken yet, by kind:
-- 0 command credits, 1 response credits, 2 line credits
function credits_in_flight(tx : sender_t; rx : receiver_t; kind : 0..2) : 0..15;
var
  total : 0..15;
  f : flit_t;
begin
  total := 0;
  for i := 0 to SEQ_MOD - 1 do
    if i < distance(rx.expected, tx.next_seq) then
      f := tx.buffer[(rx.expected + i) % SEQ_MOD];
      if kind = 0 then
        if isundefined(f.has_command) then
          total := total + f.cmd_credits;
        elsif f.has_command then
          total := total + 1;
        endif;
      elsif kind = 1 then
        if isundefined(f.has_command) then
          if f.has_response then
            total := total + 1;
          endif;
        else
          total := total + f.rsp_credits;
        endif;
      else
        if isundefined(f.has_command) then
          if f.has_line then
            total := total + 1;
          endif;
        else
          total := total + f.line_credits;
        endif;
      endif;
    endif;
  end;
  return total;
end;

function drained() : boolean;
begin
  return ltx.count = 0 & lrx.count = 0 & lrx_ack.count = 0 & ltx_ack.count = 0
       & block.tx.unacked = 0 & host.tx.unacked = 0
       & block.queued = 0 & block.ready_count = 0 & block.response_count = 0
       & block.cmd_due = 0 & block.cmd_outstanding = CMD_CREDITS
       & host.rsp_due = 0 & host.line_due = 0
       & forall t : tag_t do !host.tags[t].outstanding end;
end;

startstate "reset"
begin
  undefine block;
  init_receiver(block.rx);
  init_sender(block.tx);
  block.rsp_credits := 0;
  block.line_credits := 0;
  block.cmd_outstanding := 0;
  block.cmd_due := 0;
  for e : entry_t do
    block.table[e].valid := false;
  end;
  block.queued := 0;
  block.rdb_used := 0;
  block.ready_count := 0;
  block.response_count := 0;

  undefine host;
  init_receiver(host.rx);
  init_sender(host.tx);
  host.cmd_credits := 0;
  for t : tag_t do
    host.tags[t].outstanding := false;
  end;
  host.rsp_due := RSP_CREDITS;
  host.line_due := LINE_CREDITS;

  undefine ltx;
  undefine lrx;
  undefine lrx_ack;
  undefine ltx_ack;
  ltx.count := 0;
  lrx.count := 0;
  lrx_ack.count := 0;
  ltx_ack.count := 0;
  lossy := true;
  timeout_on := !TIMEOUT_OFF;
end;

-- block receive

rule "block takes a flit"
  lrx.count > 0 & ltx_ack.count < ACK_DEPTH
==>
var
  f : flit_t;
  taken : boolean;
begin
  f := lrx.slot[0];
  pop_flit(lrx);
  receive(block.rx, f, ltx_ack, taken);
  if taken then
    assert block.rsp_credits + f.rsp_credits <= RSP_CREDITS "response credits beyond the host's grant";
    assert block.line_credits + f.line_credits <= LINE_CREDITS "line credits beyond the host's grant";
    block.rsp_credits := block.rsp_credits + f.rsp_credits;
    block.line_credits := block.line_credits + f.line_credits;
    if f.has_command then
      accept_command(f.command);
    endif;
  endif;
end;

-- command queue, credits and memory

rule "block issues a read"
  block.queued > 0
  & block.table[block.queue[0]].length <= RDB_LINES - block.rdb_used
==>
begin
  block.rdb_used := block.rdb_used + block.table[block.queue[0]].length;
  block.table[block.queue[0]].issued := true;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < block.queued then
      block.queue[i] := block.queue[i + 1];
    endif;
  end;
  block.queued := block.queued - 1;
  undefine block.queue[block.queued];
end;

rule "block returns a command credit"
  block.cmd_outstanding + block.queued < CMD_CREDITS
  & block.cmd_outstanding < free_entries()
==>
begin
  block.cmd_outstanding := block.cmd_outstanding + 1;
  block.cmd_due := block.cmd_due + 1;
end;

ruleset e : entry_t do
  rule "memory returns a line"
    block.table[e].valid & block.table[e].issued
    & block.table[e].returned < block.table[e].length
  ==>
  var
    last : boolean;
  begin
    assert block.ready_count < RDB_LINES "read line with no reserved buffer line";
    last := block.table[e].returned + 1 = block.table[e].length;
    block.ready[block.ready_count].tag := block.table[e].tag;
    block.ready[block.ready_count].index := block.table[e].returned;
    block.ready[block.ready_count].last := last;
    block.ready_count := block.ready_count + 1;
    block.table[e].returned := block.table[e].returned + 1;
    if last then
      undefine block.table[e];
      block.table[e].valid := false;
    endif;
  end;
end;

-- block transmit

rule "block starts a flit"
  !block.tx.replaying & block.tx.unacked < WINDOW & ltx.count < LINK_DEPTH
  & (response_fits() | line_fits() | block.cmd_due > 0)
==>
var
  f : flit_t;
  finished : boolean;
  tag : tag_t;
begin
  undefine f;
  f.cmd_credits := block.cmd_due;
  block.cmd_due := 0;

  f.has_response := response_fits();
  if f.has_response then
    f.response := block.responses[0];
    for i := 0 to TAGS - 1 do
      if i + 1 < block.response_count then
        block.responses[i] := block.responses[i + 1];
      endif;
    end;
    block.response_count := block.response_count - 1;
    undefine block.responses[block.response_count];
    block.rsp_credits := block.rsp_credits - 1;
  endif;

  f.has_line := line_fits();
  finished := false;
  if f.has_line then
    f.line := block.ready[0];
    finished := f.line.last;
    tag := f.line.tag;
    for i := 0 to RDB_LINES - 1 do
      if i + 1 < block.ready_count then
        block.ready[i] := block.ready[i + 1];
      endif;
    end;
    block.ready_count := block.ready_count - 1;
    undefine block.ready[block.ready_count];
    block.line_credits := block.line_credits - 1;
    block.rdb_used := block.rdb_used - 1;
  endif;

  send_new(block.tx, ltx, f);

  -- R slots come ahead of the stream, so a read's R can go no earlier than the next flit
  if finished then
    assert block.response_count < TAGS "response queue overflow";
    block.responses[block.response_count] := tag;
    block.response_count := block.response_count + 1;
  endif;
end;

rule "block replays a flit"
  block.tx.replaying & ltx.count < LINK_DEPTH
==>
begin
  send_replay(block.tx, ltx);
end;

rule "block takes an acknowledgement"
  lrx_ack.count > 0
==>
begin
  take_ack(block.tx, lrx_ack.slot[0]);
  pop_ack(lrx_ack);
end;

-- a time-out is taken only once the link back is quiet, as with a timer longer than the round trip
rule "block times out"
  timeout_on & block.tx.unacked > 0 & !block.tx.replaying & ltx.count = 0 & lrx_ack.count = 0
==>
begin
  time_out(block.tx);
end;

-- host receive

rule "host takes a flit"
  ltx.count > 0 & lrx_ack.count < ACK_DEPTH
==>
var
  f : flit_t;
  taken : boolean;
begin
  f := ltx.slot[0];
  pop_flit(ltx);
  receive(host.rx, f, lrx_ack, taken);
  if taken then
    assert host.cmd_credits + f.cmd_credits <= CMD_CREDITS "command credits beyond the block's limit";
    host.cmd_credits := host.cmd_credits + f.cmd_credits;

    if f.has_response then
      assert host.tags[f.response].outstanding "response for a tag with no command";
      assert host.tags[f.response].received = host.tags[f.response].length "response ahead of its data";
      undefine host.tags[f.response];
      host.tags[f.response].outstanding := false;
      host.rsp_due := host.rsp_due + 1;
    endif;

    if f.has_line then
      assert host.tags[f.line.tag].outstanding "line for a tag with no command";
      assert f.line.index = host.tags[f.line.tag].received "line out of order";
      assert f.line.last = (f.line.index + 1 = host.tags[f.line.tag].length) "wrong last line";
      host.tags[f.line.tag].received := host.tags[f.line.tag].received + 1;
      host.line_due := host.line_due + 1;
    endif;
  endif;
end;

-- host transmit

ruleset length : length_t do
  rule "host sends a read"
    host_can_start() & host.cmd_credits > 0 & free_tag_exists()
  ==>
  var
    c : command_t;
  begin
    c.tag := first_free_tag();
    c.length := length;
    host_send(true, c);
  end;
end;

rule "host returns credits"
  host_can_start() & (host.rsp_due > 0 | host.line_due > 0)
==>
var
  c : command_t;
begin
  undefine c;
  host_send(false, c);
end;

rule "host replays a flit"
  host.tx.replaying & lrx.count < LINK_DEPTH
==>
begin
  send_replay(host.tx, lrx);
end;

rule "host takes an acknowledgement"
  ltx_ack.count > 0
==>
begin
  take_ack(host.tx, ltx_ack.slot[0]);
  pop_ack(ltx_ack);
end;

rule "host times out"
  host.tx.unacked > 0 & !host.tx.replaying & lrx.count = 0 & ltx_ack.count = 0
==>
begin
  time_out(host.tx);
end;

-- register write

rule "software writes a nonzero REPLAY_TIMEOUT"
  NONZERO_WRITE & !timeout_on
==>
begin
  timeout_on := true;
end;

-- loss

rule "ltx loses a flit"
  lossy & ltx.count > 0
==>
begin
  pop_flit(ltx);
end;

rule "lrx loses a flit"
  lossy & lrx.count > 0
==>
begin
  pop_flit(lrx);
end;

rule "lrx_ack loses an acknowledgement"
  lossy & lrx_ack.count > 0
==>
begin
  pop_ack(lrx_ack);
end;

rule "ltx_ack loses an acknowledgement"
  lossy & ltx_ack.count > 0
==>
begin
  pop_ack(ltx_ack);
end;

rule "losses end"
  lossy
==>
begin
  lossy := false;
end;

-- checks

invariant "command credits conserved"
  block.cmd_outstanding
  = host.cmd_credits + block.cmd_due + credits_in_flight(block.tx, host.rx, 0)
    + credits_in_flight(host.tx, block.rx, 0);

invariant "response credits conserved"
  RSP_CREDITS
  = block.rsp_credits + host.rsp_due + credits_in_flight(block.tx, host.rx, 1)
    + credits_in_flight(host.tx, block.rx, 1);

invariant "line credits conserved"
  LINE_CREDITS
  = block.line_credits + host.line_due + credits_in_flight(block.tx, host.rx, 2)
    + credits_in_flight(host.tx, block.rx, 2);

invariant "credits home when drained"
  drained() ->
    host.cmd_credits = CMD_CREDITS
    & block.rsp_credits = RSP_CREDITS
    & block.line_credits = LINE_CREDITS;

liveness "drains without further loss"
  !lossy & drained();
