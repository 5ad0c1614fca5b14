-- ============================================================================
-- bank_handoff.m : ping-pong bank ownership between accumulate and drain
-- ============================================================================
--
-- Two banks of one group, the frame controller, readout_drain, the readout
-- FIFO and a host that checks every packet. Units talk through mailboxes of
-- two entries, and a message that the receiving state does not expect, or a
-- mailbox that overflows, is an error, since the pulses behind them cannot
-- wait. Time passes in ticks only where it matters: an event may take up to
-- LATENCY ticks from its shot to the engine, and the frame controller waits
-- GUARD ticks after the last shot of a frame before it may swap.
--
-- Left out to keep the run short: two bins stand in for 512, one event per
-- frame with two in flight, frame numbers modulo four, one register read at
-- a time from the host with two tags, and the clear behind each drain read
-- is taken as done with the read, because drain_busy falls only after the
-- last clear write. Resets are taken as instantaneous, and the minimum reset
-- length is argued in the interface description instead. With two events
-- per frame the run did not finish within five minutes.

const
  BINS    : 2;
  FRAMES  : 4;
  EVENTS  : 1;
  FLIGHT  : 2;
  LATENCY : 2;
  GUARD   : LATENCY + 1;
  QUEUE   : 2;
  TAGS    : 2;

type
  bin_t    : 0 .. BINS - 1;
  frame_t  : 0 .. FRAMES - 1;
  count_t  : 0 .. EVENTS;
  bank_t   : 0 .. 1;
  slot_t   : 0 .. FLIGHT - 1;
  age_t    : 0 .. LATENCY;
  guard_t  : 0 .. GUARD;
  queue_t  : 0 .. QUEUE;
  tag_t    : 0 .. TAGS - 1;

  bank_state_t : enum { STALE, CLEAN, ACCUMULATE, FULL, DRAIN };

  bank_record_t : record
    state : bank_state_t;
    frame : frame_t;
    count : array [bin_t] of count_t;
  end;

  controller_state_t : enum { F_CLEAR, F_IDLE, F_SHOTS, F_GUARD, F_SWAP_WAIT };
  drain_state_t      : enum { D_IDLE, D_WAIT, D_RESPONSE, D_VALUE };
  host_state_t       : enum { H_HEADER, H_BINS, H_VALUE };

  kind_t : enum { M_CLEAR_DONE, M_DRAIN_DONE, M_READ, M_DRAIN_START, M_DATA,
                  W_FRAME_HEADER, W_BIN, W_REGISTER_HEADER, W_REGISTER_VALUE };

  message_t : record
    kind  : kind_t;
    frame : frame_t;
    bin   : bin_t;
    value : count_t;
    mask  : boolean;
    tag   : tag_t;
  end;

  mailbox_t : record
    count : queue_t;
    entry : array [0 .. QUEUE - 1] of message_t;
  end;

  flight_t : record
    valid : boolean;
    frame : frame_t;
    bin   : bin_t;
    age   : age_t;
  end;

var
  -- frame controller
  controller      : controller_state_t;
  run             : boolean;
  enable_request  : boolean;
  group_enable    : boolean;
  frame           : frame_t;
  frame_events    : count_t;
  guard           : guard_t;
  drain_busy      : boolean;
  clearing        : boolean;
  to_controller   : mailbox_t;

  -- histogram engine of the group
  bank            : array [bank_t] of bank_record_t;
  accumulate_bank : bank_t;
  engine_clearing : boolean;
  to_engine       : mailbox_t;
  flight          : array [slot_t] of flight_t;

  -- readout_drain
  drain           : drain_state_t;
  drain_frame     : frame_t;
  drain_bin       : bin_t;
  discard         : boolean;
  start_latched   : boolean;
  latched_frame   : frame_t;
  latched_mask    : boolean;
  response_wanted : boolean;
  response_tag    : tag_t;
  to_drain        : mailbox_t;

  -- readout FIFO and host
  fifo            : mailbox_t;
  host            : host_state_t;
  host_frame      : frame_t;
  host_bin        : bin_t;
  host_started    : boolean;
  host_last_frame : frame_t;
  host_outstanding: boolean;
  host_tag        : tag_t;
  lost_since      : 0 .. FRAMES - 1;
  expected        : array [frame_t] of array [bin_t] of count_t;

-- ----------------------------------------------------------------------------
-- mailboxes
-- ----------------------------------------------------------------------------
procedure post (var box : mailbox_t; message : message_t);
begin
  assert box.count < QUEUE "mailbox overflow: a pulse was lost";
  box.entry[box.count] := message;
  box.count := box.count + 1;
end;

procedure pop (var box : mailbox_t);
begin
  for i : 0 .. QUEUE - 2 do
    box.entry[i] := box.entry[i + 1];
  end;
  undefine box.entry[QUEUE - 1];
  box.count := box.count - 1;
end;

procedure flush (var box : mailbox_t);
begin
  box.count := 0;
  undefine box.entry;
end;

function message (kind : kind_t) : message_t;
var result : message_t;
begin
  undefine result;
  result.kind := kind;
  return result;
end;

-- ----------------------------------------------------------------------------
-- group clock
-- ----------------------------------------------------------------------------
function drain_owed () : boolean;
begin
  return exists b : bank_t do bank[b].state = FULL | bank[b].state = DRAIN end;
end;

function parked () : boolean;
begin
  return !group_enable & !drain_owed() & !engine_clearing;
end;

-- ----------------------------------------------------------------------------
-- engine actions
-- ----------------------------------------------------------------------------
procedure start_clear ();
begin
  engine_clearing := true;
  clearing        := true;
end;

procedure start_accumulate ();
var b : bank_t;
begin
  b := accumulate_bank;
  assert bank[b].state = CLEAN "bank accumulated before it was cleared";
  bank[b].state := ACCUMULATE;
  bank[b].frame := frame;
end;

procedure begin_frame ();
begin
  group_enable := enable_request;
  frame_events := 0;
  for b : bin_t do
    expected[frame][b] := 0;
  end;
  if group_enable then
    start_accumulate();
  end;
  controller := F_SHOTS;
end;

procedure reset_core ();
begin
  controller      := F_CLEAR;
  run             := false;
  enable_request  := true;
  group_enable    := true;
  frame           := 0;
  frame_events    := 0;
  guard           := 0;
  drain_busy      := false;
  clearing        := false;
  flush(to_controller);

  for b : bank_t do
    bank[b].state := STALE;
    undefine bank[b].frame;
    undefine bank[b].count;
  end;
  accumulate_bank := 0;
  engine_clearing := false;
  flush(to_engine);
  for s : slot_t do
    flight[s].valid := false;
    undefine flight[s].frame;
    undefine flight[s].bin;
    undefine flight[s].age;
  end;

  drain           := D_IDLE;
  undefine drain_frame;
  undefine drain_bin;
  discard         := false;
  start_latched   := false;
  undefine latched_frame;
  undefine latched_mask;
  response_wanted := false;
  undefine response_tag;
  flush(to_drain);

  undefine expected;
  start_clear();
end;

procedure finish_packet ();
begin
  drain := D_IDLE;
  undefine drain_frame;
  discard := false;
  post(to_controller, message(M_DRAIN_DONE));
end;

-- a reset of either side ends the packet on both sides
procedure end_packet ();
begin
  flush(fifo);
  host             := H_HEADER;
  undefine host_frame;
  undefine host_bin;
  host_outstanding := false;
  response_wanted  := false;
  undefine response_tag;
  if drain = D_RESPONSE | drain = D_VALUE then
    drain := D_IDLE;
  end;
end;

startstate "power-up"
begin
  flush(fifo);
  host            := H_HEADER;
  undefine host_frame;
  undefine host_bin;
  host_started    := false;
  undefine host_last_frame;
  host_outstanding:= false;
  host_tag        := 0;
  lost_since      := 0;
  reset_core();
end;

-- ----------------------------------------------------------------------------
-- host requests
-- ----------------------------------------------------------------------------
rule "host writes run"
  true
==>
begin
  run := !run;
end;

rule "host writes group enable"
  true
==>
begin
  enable_request := !enable_request;
end;

rule "host reads a register"
  !host_outstanding
==>
begin
  host_outstanding := true;
  host_tag         := (host_tag + 1) % TAGS;
  response_wanted  := true;
  response_tag     := host_tag;
end;

rule "link reset"
  true
==>
begin
  -- frame headers flushed from the FIFO leave a gap in the numbers
  for i : 0 .. QUEUE - 1 do
    if i < fifo.count then
      if fifo.entry[i].kind = W_FRAME_HEADER then
        lost_since := (lost_since + 1) % FRAMES;
        undefine expected[fifo.entry[i].frame];
      end;
    end;
  end;
  if host = H_BINS then
    undefine expected[host_frame];
  end;
  if drain = D_WAIT then
    discard := true;
  end;
  end_packet();
end;

rule "core reset"
  true
==>
begin
  end_packet();
  host_started := false;
  undefine host_last_frame;
  lost_since := 0;
  reset_core();
end;

rule "host starts MBIST"
  controller = F_IDLE & !drain_busy & !clearing & drain = D_IDLE
==>
begin
  for b : bank_t do
    bank[b].state := STALE;
    undefine bank[b].frame;
    undefine bank[b].count;
  end;
  controller := F_CLEAR;
  start_clear();
end;

-- ----------------------------------------------------------------------------
-- frame controller
-- ----------------------------------------------------------------------------
rule "controller receives"
  to_controller.count > 0
==>
var m : message_t;
begin
  m := to_controller.entry[0];
  pop(to_controller);
  switch m.kind
  case M_CLEAR_DONE:
    assert controller = F_CLEAR & clearing "clear done while no clear runs";
    clearing   := false;
    controller := F_IDLE;
  case M_DRAIN_DONE:
    assert drain_busy "drain done while no drain runs";
    drain_busy := false;
  else
    error "frame controller got a message it does not expect";
  end;
end;

rule "first frame starts"
  controller = F_IDLE & run & !clearing
==>
begin
  begin_frame();
end;

ruleset b : bin_t do
  rule "shot gives an event"
    controller = F_SHOTS & group_enable & frame_events < EVENTS
  ==>
  var placed : boolean;
  begin
    placed := false;
    for s : slot_t do
      if !placed & !flight[s].valid then
        flight[s].valid := true;
        flight[s].frame := frame;
        flight[s].bin   := b;
        flight[s].age   := 0;
        placed          := true;
      end;
    end;
    assert placed "more events in flight than slots";
    frame_events := frame_events + 1;
    expected[frame][b] := expected[frame][b] + 1;
  end;
end;

rule "last shot of the frame ends"
  controller = F_SHOTS
==>
begin
  controller := F_GUARD;
  guard      := 0;
end;

rule "tick"
  (controller = F_GUARD & guard < GUARD |
   exists s : slot_t do flight[s].valid end) &
  forall s : slot_t do !flight[s].valid | flight[s].age < LATENCY end
==>
begin
  for s : slot_t do
    if flight[s].valid then
      flight[s].age := flight[s].age + 1;
    end;
  end;
  if controller = F_GUARD & guard < GUARD then
    guard := guard + 1;
  end;
end;

rule "guard time has passed"
  controller = F_GUARD & guard = GUARD
==>
begin
  controller := F_SWAP_WAIT;
end;

rule "bank swap"
  controller = F_SWAP_WAIT & !drain_busy & !clearing
==>
var m : message_t;
var ended : bank_t;
begin
  -- accumulate_bank toggles with the drain start
  ended := accumulate_bank;
  if bank[ended].state = ACCUMULATE then
    bank[ended].state := FULL;
  end;
  accumulate_bank := 1 - ended;

  m       := message(M_DRAIN_START);
  m.frame := frame;
  m.mask  := group_enable;
  post(to_drain, m);
  drain_busy := true;

  frame := (frame + 1) % FRAMES;
  if run then
    begin_frame();
  else
    controller := F_IDLE;
  end;
end;

-- ----------------------------------------------------------------------------
-- histogram engine
-- ----------------------------------------------------------------------------
ruleset s : slot_t do
  rule "event reaches the engine"
    flight[s].valid
  ==>
  var b : bank_t;
  begin
    assert !parked() "event sent to a parked group";
    b := accumulate_bank;
    assert bank[b].state = ACCUMULATE "event for a bank that does not accumulate";
    assert bank[b].frame = flight[s].frame "event crosses a bank";
    assert bank[b].count[flight[s].bin] < EVENTS "count past the model's range";
    bank[b].count[flight[s].bin] := bank[b].count[flight[s].bin] + 1;
    flight[s].valid := false;
    undefine flight[s].frame;
    undefine flight[s].bin;
    undefine flight[s].age;
  end;
end;

rule "engine clear finishes"
  engine_clearing
==>
begin
  for b : bank_t do
    bank[b].state := CLEAN;
    bank[b].frame := 0;
    for i : bin_t do
      bank[b].count[i] := 0;
    end;
    undefine bank[b].frame;
  end;
  engine_clearing := false;
  post(to_controller, message(M_CLEAR_DONE));
end;

rule "engine receives"
  to_engine.count > 0
==>
var m : message_t;
var reply : message_t;
var b : bank_t;
begin
  m := to_engine.entry[0];
  pop(to_engine);
  assert m.kind = M_READ "engine got a message it does not expect";
  assert !parked() "read of a parked group";
  assert !engine_clearing "read while the banks clear";

  b := 1 - accumulate_bank;
  assert bank[b].state = FULL | bank[b].state = DRAIN "drain of a bank that is not full";
  assert bank[b].state != ACCUMULATE "bank accumulated and drained at once";
  bank[b].state := DRAIN;

  reply       := message(M_DATA);
  reply.bin   := m.bin;
  reply.value := bank[b].count[m.bin];
  reply.frame := bank[b].frame;
  post(to_drain, reply);

  -- clear behind the read
  bank[b].count[m.bin] := 0;
  if m.bin = BINS - 1 then
    bank[b].state := CLEAN;
    undefine bank[b].frame;
  end;
end;

-- ----------------------------------------------------------------------------
-- readout_drain
-- ----------------------------------------------------------------------------
procedure open_packet (packet_frame : frame_t; mask : boolean);
var m : message_t;
begin
  drain_frame := packet_frame;
  discard     := false;
  m           := message(W_FRAME_HEADER);
  m.frame     := packet_frame;
  m.mask      := mask;
  post(fifo, m);
  if mask then
    m     := message(M_READ);
    m.bin := 0;
    post(to_engine, m);
    drain_bin := 0;
    drain     := D_WAIT;
  else
    finish_packet();
  end;
end;

rule "drain receives"
  to_drain.count > 0 & fifo.count < QUEUE
==>
var m : message_t;
var w : message_t;
begin
  m := to_drain.entry[0];
  pop(to_drain);
  switch m.kind
  case M_DRAIN_START:
    if drain = D_IDLE then
      open_packet(m.frame, m.mask);
    elsif drain = D_RESPONSE | drain = D_VALUE then
      assert !start_latched "second drain start while one waits";
      start_latched := true;
      latched_frame := m.frame;
      latched_mask  := m.mask;
    else
      error "drain start while a frame packet is in progress";
    end;
  case M_DATA:
    assert drain = D_WAIT "bank data while no read is outstanding";
    assert m.bin = drain_bin "bank data out of order";
    assert m.frame = drain_frame "drained bank belongs to another frame";
    if !discard then
      w       := message(W_BIN);
      w.value := m.value;
      post(fifo, w);
    end;
    if drain_bin = BINS - 1 then
      undefine drain_bin;
      finish_packet();
    else
      drain_bin := drain_bin + 1;
      w         := message(M_READ);
      w.bin     := drain_bin;
      post(to_engine, w);
    end;
  else
    error "drain got a message it does not expect";
  end;
end;

rule "drain starts a register response"
  drain = D_IDLE & response_wanted & fifo.count < QUEUE
==>
var w : message_t;
begin
  w     := message(W_REGISTER_HEADER);
  w.tag := response_tag;
  post(fifo, w);
  drain := D_RESPONSE;
end;

rule "drain ends a register response"
  drain = D_RESPONSE & fifo.count < QUEUE
==>
begin
  post(fifo, message(W_REGISTER_VALUE));
  response_wanted := false;
  undefine response_tag;
  drain := D_VALUE;
end;

rule "drain returns to idle"
  drain = D_VALUE & fifo.count < QUEUE
==>
begin
  drain := D_IDLE;
  if start_latched then
    start_latched := false;
    open_packet(latched_frame, latched_mask);
    undefine latched_frame;
    undefine latched_mask;
  end;
end;

-- ----------------------------------------------------------------------------
-- host
-- ----------------------------------------------------------------------------
rule "host receives a word"
  fifo.count > 0
==>
var w : message_t;
begin
  w := fifo.entry[0];
  pop(fifo);
  switch host
  case H_HEADER:
    switch w.kind
    case W_FRAME_HEADER:
      if host_started then
        assert w.frame = (host_last_frame + 1 + lost_since) % FRAMES "frame packets out of order";
      else
        assert w.frame = lost_since "first frame after reset is not frame 0";
      end;
      host_started    := true;
      host_last_frame := w.frame;
      lost_since      := 0;
      if w.mask then
        host       := H_BINS;
        host_frame := w.frame;
        host_bin   := 0;
      else
        undefine expected[w.frame];
      end;
    case W_REGISTER_HEADER:
      assert host_outstanding "register response with no read outstanding";
      assert w.tag = host_tag "register response answers an earlier read";
      host := H_VALUE;
    else
      error "packet word with no header";
    end;
  case H_BINS:
    assert w.kind = W_BIN "header inside a frame packet";
    assert w.value = expected[host_frame][host_bin] "bin differs from its events";
    if host_bin = BINS - 1 then
      undefine expected[host_frame];
      host := H_HEADER;
      undefine host_frame;
      undefine host_bin;
    else
      host_bin := host_bin + 1;
    end;
  case H_VALUE:
    assert w.kind = W_REGISTER_VALUE "register response cut short";
    host_outstanding := false;
    host := H_HEADER;
  end;
end;

-- ----------------------------------------------------------------------------
-- properties
-- ----------------------------------------------------------------------------
invariant "a bank is never accumulated and drained at once"
  bank[1 - accumulate_bank].state != ACCUMULATE &
  bank[accumulate_bank].state != FULL &
  bank[accumulate_bank].state != DRAIN;

invariant "a parked group has both banks cleared"
  parked() -> bank[0].state = CLEAN & bank[1].state = CLEAN;

invariant "drain busy covers the frame packet"
  drain = D_WAIT -> drain_busy;

liveness "a frame can start again"
  controller = F_SHOTS;

liveness "every drain can finish"
  !drain_busy & drain = D_IDLE;
