-- Register handshake across clk and reg_clk

const
  CLK_EDGES_PER_REG_CYCLE : 3;
  CLK_SIDE_RESET_BY_CORE : 0;
  ASYNC_REQUEST_CLEAR : 0;
  HELD_LOAD_IN_RESET : 0;
  CLEAR_FROM_RESET_PIN : 0;
  CLEAR_HOLDS_REQUEST_SYNCHRONIZER : 1;

  NO_TAG : 4;

type
  sequence_t : 0..3;
  tag_t : 0..NO_TAG;
  release_t : 0..2;
  tally_t : 0..2;
  master_t : enum { master_idle, master_requesting, master_releasing };

var
  -- resets and clock ratio
  rst_n_low : boolean;
  reg_rst_n_low : boolean;
  core_release : release_t;
  reg_release : release_t;
  resets_settled : boolean;
  clk_edges : 0..CLK_EDGES_PER_REG_CYCLE;

  -- master
  master : master_t;
  master_moved : boolean;
  sequence : sequence_t;
  reg_req : boolean;

  -- reg_clk side
  request_pin : boolean;
  tag_pin : tag_t;
  request_level : boolean;
  current : boolean;
  held_tag : tag_t;
  acknowledge_first : boolean;
  acknowledge_seen : boolean;
  acknowledge_changed : boolean;
  reg_ack : boolean;
  reg_rdata : tag_t;

  -- clk side
  request_first : boolean;
  request_seen : boolean;
  request_changed : boolean;
  clear_first : boolean;
  clear_seen : boolean;
  clear_changed : boolean;
  done : boolean;
  acknowledge_level : boolean;
  read_data : tag_t;

  -- bookkeeping
  raised_tag : tag_t;
  carried_out : array [sequence_t] of tally_t;
  acknowledged : array [sequence_t] of tally_t;

function reg_in_reset() : boolean;
begin
  return reg_release < 2;
end;

function core_in_reset() : boolean;
begin
  return core_release < 2;
end;

function clear_source() : boolean;
begin
  if CLEAR_FROM_RESET_PIN = 1 then
    return reg_rst_n_low;
  end;
  return reg_in_reset();
end;

function quiet() : boolean;
begin
  return master = master_idle & !reg_req & !reg_ack & !request_pin
         & !request_level & !acknowledge_first & !acknowledge_seen
         & !request_first & !request_seen & !done & !acknowledge_level
         & !reg_in_reset() & !core_in_reset() & !clear_first & !clear_seen;
end;

procedure set_request_level(level : boolean);
begin
  if request_level != level then
    request_changed := true;
  end;
  request_level := level;
end;

procedure set_acknowledge_level(level : boolean);
begin
  if acknowledge_level != level then
    acknowledge_changed := true;
  end;
  acknowledge_level := level;
end;

procedure reset_clk_side();
begin
  done := false;
  undefine read_data;
  set_acknowledge_level(false);
  if CLEAR_HOLDS_REQUEST_SYNCHRONIZER = 1 then
    request_first := false;
    request_seen := false;
  end;
end;

startstate "power-up with both resets asserted"
begin
  rst_n_low := true;
  reg_rst_n_low := true;
  core_release := 0;
  reg_release := 0;
  resets_settled := false;
  clk_edges := 0;

  master := master_idle;
  master_moved := false;
  sequence := 0;
  reg_req := false;

  request_pin := false;
  tag_pin := NO_TAG;
  request_level := false;
  current := false;
  held_tag := NO_TAG;
  acknowledge_first := false;
  acknowledge_seen := false;
  acknowledge_changed := false;
  reg_ack := false;
  undefine reg_rdata;

  request_first := false;
  request_seen := false;
  request_changed := false;
  clear_first := true;
  clear_seen := true;
  clear_changed := false;
  done := false;
  acknowledge_level := false;
  undefine read_data;

  raised_tag := NO_TAG;
  for s : sequence_t do
    carried_out[s] := 0;
    acknowledged[s] := 0;
  end;
end;

-- Master, at most one move per reg_clk cycle

rule "master raises reg_req"
  master = master_idle & !master_moved & !reg_ack & !reg_rst_n_low
==>
begin
  master_moved := true;
  sequence := (sequence + 1) % 4;
  carried_out[sequence] := 0;
  acknowledged[sequence] := 0;
  reg_req := true;
  master := master_requesting;
end;

rule "master takes reg_ack and drops reg_req"
  master = master_requesting & !master_moved & reg_ack
==>
begin
  master_moved := true;
  assert carried_out[sequence] = 1 "request acknowledged without being carried out";
  assert acknowledged[sequence] = 0 "request acknowledged twice";
  assert reg_rdata = sequence "reg_rdata belongs to another request";
  acknowledged[sequence] := 1;
  reg_req := false;
  master := master_releasing;
end;

rule "master sees reg_ack fall"
  master = master_releasing & !master_moved & !reg_ack
==>
begin
  master_moved := true;
  master := master_idle;
end;

-- Resets

rule "rst_n asserts"
  !rst_n_low & !resets_settled
==>
begin
  rst_n_low := true;
  core_release := 0;
  if CLK_SIDE_RESET_BY_CORE = 1 then
    reset_clk_side();
  end;
end;

rule "rst_n releases"
  rst_n_low
==>
begin
  rst_n_low := false;
end;

-- The master drives reg_req low while reg_rst_n is low, which ends its request.
rule "reg_rst_n asserts"
  !reg_rst_n_low & !resets_settled
==>
var clear_before : boolean;
begin
  clear_before := clear_source();
  reg_rst_n_low := true;
  reg_release := 0;
  if clear_source() != clear_before then
    clear_changed := true;
  end;
  request_pin := false;
  tag_pin := NO_TAG;
  current := false;
  acknowledge_first := false;
  acknowledge_seen := false;
  reg_ack := false;
  undefine reg_rdata;
  if ASYNC_REQUEST_CLEAR = 1 then
    set_request_level(false);
  end;
  reg_req := false;
  master := master_idle;
  master_moved := true;
end;

rule "reg_rst_n releases"
  reg_rst_n_low
==>
var clear_before : boolean;
begin
  clear_before := clear_source();
  reg_rst_n_low := false;
  if clear_source() != clear_before then
    clear_changed := true;
  end;
end;

rule "resets stay released from now on"
  !rst_n_low & !reg_rst_n_low & !resets_settled
==>
begin
  resets_settled := true;
end;

-- reg_clk edge. With late set, the first acknowledge flop resolves to its
-- old value because acknowledge_level changed inside its setup window.
ruleset late : boolean do
rule "reg_clk edge"
  clk_edges = CLK_EDGES_PER_REG_CYCLE
  & (late -> (acknowledge_changed & !reg_in_reset()))
==>
var
  in_reset : boolean;
  clear_before : boolean;
  idle : boolean;
  pin : boolean;
  tag : tag_t;
begin
  in_reset := reg_in_reset();
  clear_before := clear_source();
  idle := !request_level & !acknowledge_seen;
  pin := request_pin;
  tag := tag_pin;

  -- Step the reset synchronizer
  if reg_rst_n_low then
    reg_release := 0;
  elsif reg_release < 2 then
    reg_release := reg_release + 1;
  end;
  if clear_source() != clear_before then
    clear_changed := true;
  end;

  -- Load the held registers while idle and out of reset
  if idle & (!in_reset | HELD_LOAD_IN_RESET = 1) then
    held_tag := tag;
  end;

  if in_reset then
    set_request_level(false);
  else
    -- Check the acknowledge seen against the request
    if acknowledge_first & !acknowledge_seen then
      assert request_level "acknowledge rises without a request";
    elsif !acknowledge_first & acknowledge_seen then
      assert !request_level "acknowledge falls while the request is raised";
    end;

    -- Answer the master
    if acknowledge_seen & current & !reg_ack then
      assert master = master_requesting "reg_ack rises without a request";
      reg_rdata := read_data;
      reg_ack := true;
    elsif !acknowledge_seen then
      reg_ack := false;
      undefine reg_rdata;
    end;

    -- Raise or drop the request level
    if !request_level & pin & idle then
      set_request_level(true);
      current := true;
      raised_tag := tag;
    elsif request_level & acknowledge_seen & !pin then
      set_request_level(false);
    end;

    -- Sample pins and the acknowledge level
    acknowledge_seen := acknowledge_first;
    if !late then
      acknowledge_first := acknowledge_level;
    end;
    request_pin := reg_req;
    if reg_req then
      tag_pin := sequence;
    else
      tag_pin := NO_TAG;
    end;
  end;

  acknowledge_changed := false;
  master_moved := false;
  clk_edges := 0;
end;
end;

-- clk edge. The late flags let the first flop of either synchronizer resolve
-- to its old value after a change inside its setup window.
ruleset late_request : boolean; late_clear : boolean do
rule "clk edge"
  (late_request
   -> (request_changed
       & !(clear_seen & CLEAR_HOLDS_REQUEST_SYNCHRONIZER = 1)))
  & (late_clear -> clear_changed)
==>
var
  in_reset : boolean;
  clearing : boolean;
begin
  in_reset := core_in_reset();
  clearing := clear_seen;

  -- Step the reset synchronizer
  if rst_n_low then
    core_release := 0;
  elsif core_release < 2 then
    core_release := core_release + 1;
  end;

  -- Check the request seen against the acknowledge
  if !clearing & request_first & !request_seen then
    assert !done & !acknowledge_level "request rises before the last one is released";
  end;

  -- Carry out or release the request
  if request_seen & !done then
    if !in_reset then
      assert held_tag != NO_TAG & held_tag = raised_tag
        "request carried out with data of another request";
      assert carried_out[held_tag] = 0 "request carried out twice";
      carried_out[held_tag] := carried_out[held_tag] + 1;
      read_data := held_tag;
      done := true;
      set_acknowledge_level(true);
    end;
  elsif !request_seen then
    done := false;
    undefine read_data;
    set_acknowledge_level(false);
  end;

  -- Clear without acknowledge once a seen request is carried out
  if clearing then
    reset_clk_side();
  end;

  -- Step the synchronizers
  if clearing & CLEAR_HOLDS_REQUEST_SYNCHRONIZER = 1 then
    request_first := false;
  else
    request_seen := request_first;
    if !late_request then
      request_first := request_level;
    end;
  end;
  clear_seen := clear_first;
  if !late_clear then
    clear_first := clear_source();
  end;
  request_changed := false;
  clear_changed := false;

  if clk_edges < CLK_EDGES_PER_REG_CYCLE then
    clk_edges := clk_edges + 1;
  end;
end;
end;

liveness "a request completes once resets stay released"
  !resets_settled | quiet();
