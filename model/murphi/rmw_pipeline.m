-- ============================================================================
-- rmw_pipeline.m : histogram increment pipeline with forwarding, per cycle
-- ============================================================================
--
-- One accumulating bank is modelled. Each rule firing is one core_clk edge
-- with a nondeterministic event (valid and bin) presented in the cycle before
-- it. The macro latches the read address at edge R, the data flop captures
-- B_DOUT at R+1, and port A writes at R+2. Writes issued at the last two
-- edges are kept for forwarding and compared newest first.
--
-- Sizes are cut to where requests collide: three bins and a 2-bit counter
-- that saturates at 3 in place of the 16-bit bins at 0xFFFF. The draining
-- bank, the clear and the bank swap are left out, since they use the other
-- macro, and the frame guard keeps the swap clear of increments in flight.
-- A read and a write of one address at the same edge return any value.

const
  BINS          : 3;
  COUNT_MAX     : 3;
  FORWARD_DEPTH : 2;
  NEWEST_FIRST  : true;

type
  bin_t   : 0 .. BINS - 1;
  count_t : 0 .. COUNT_MAX;

  -- address latched in the macro at the last edge
  read_t : record
    valid  : boolean;
    bin    : bin_t;
    dout   : count_t;
    expect : count_t;
  end;

  -- data flop beside the macro pins
  flop_t : record
    valid  : boolean;
    bin    : bin_t;
    data   : count_t;
    expect : count_t;
  end;

  -- write on port A, kept for forwarding
  write_t : record
    valid : boolean;
    bin   : bin_t;
    value : count_t;
  end;

var
  memory     : array [bin_t] of count_t;
  increments : array [bin_t] of count_t;
  latched    : read_t;
  captured   : flop_t;
  newest     : write_t;
  older      : write_t;

function saturate (value : 0 .. COUNT_MAX + 1) : count_t;
begin
  if value > COUNT_MAX then
    return COUNT_MAX;
  end;
  return value;
end;

-- value that the data flop's increment builds on
function forwarded () : count_t;
var result : count_t;
begin
  result := captured.data;

  if NEWEST_FIRST then
    if FORWARD_DEPTH >= 2 then
      if older.valid then
        if older.bin = captured.bin then
          result := older.value;
        end;
      end;
    end;
    if FORWARD_DEPTH >= 1 then
      if newest.valid then
        if newest.bin = captured.bin then
          result := newest.value;
        end;
      end;
    end;
  else
    if FORWARD_DEPTH >= 1 then
      if newest.valid then
        if newest.bin = captured.bin then
          result := newest.value;
        end;
      end;
    end;
    if FORWARD_DEPTH >= 2 then
      if older.valid then
        if older.bin = captured.bin then
          result := older.value;
        end;
      end;
    end;
  end;

  return result;
end;

-- the write at the next edge hits the address read at that edge
function collides (present : boolean; bin : bin_t) : boolean;
begin
  if present then
    if captured.valid then
      return captured.bin = bin;
    end;
  end;
  return false;
end;

startstate "cleared bank"
begin
  for b : bin_t do
    memory[b]     := 0;
    increments[b] := 0;
  end;

  latched.valid := false;
  undefine latched.bin;
  undefine latched.dout;
  undefine latched.expect;

  captured.valid := false;
  undefine captured.bin;
  undefine captured.data;
  undefine captured.expect;

  newest.valid := false;
  undefine newest.bin;
  undefine newest.value;

  older.valid := false;
  undefine older.bin;
  undefine older.value;
end;

ruleset present : boolean; bin : bin_t; garbage : count_t do
  rule "core_clk edge"
    garbage = 0 | collides(present, bin)
  ==>
  var write : write_t;
  var next_read : read_t;
  begin
    -- port A write from the data flop
    if captured.valid then
      write.valid := true;
      write.bin   := captured.bin;
      write.value := saturate(forwarded() + 1);
      assert write.value = captured.expect "bin written with a count other than its increments";
    else
      write.valid := false;
      undefine write.bin;
      undefine write.value;
    end;

    -- port B read of the new event
    if present then
      increments[bin]  := saturate(increments[bin] + 1);
      next_read.valid  := true;
      next_read.bin    := bin;
      next_read.expect := increments[bin];
      if collides(present, bin) then
        next_read.dout := garbage;
      else
        next_read.dout := memory[bin];
      end;
    else
      next_read.valid := false;
      undefine next_read.bin;
      undefine next_read.dout;
      undefine next_read.expect;
    end;

    -- macro write
    if write.valid then
      memory[write.bin] := write.value;
    end;

    -- pipeline advance
    if latched.valid then
      captured.valid  := true;
      captured.bin    := latched.bin;
      captured.data   := latched.dout;
      captured.expect := latched.expect;
    else
      captured.valid := false;
      undefine captured.bin;
      undefine captured.data;
      undefine captured.expect;
    end;

    older   := newest;
    newest  := write;
    latched := next_read;
  end;
end;

-- every bin holds its increments once the pipeline is empty
invariant "bin equals its increments when idle"
  (latched.valid | captured.valid) |
  forall b : bin_t do memory[b] = increments[b] end;

-- the model keeps running into saturation
liveness "every bin can still reach saturation"
  forall b : bin_t do memory[b] = COUNT_MAX end;
