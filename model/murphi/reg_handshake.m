-- Register port handshake between reg_clk and clk with independent resets

-- Each rule is one edge of one clock or one change of an input, so the
-- clocks run at any phase and at any ratio in which clk is the faster. A
-- two-flop synchronizer is two registers in the destination domain, and an
-- input that changes near an edge may fall on either side of it. The
-- transfer numbers (reg_id and its copies) exist for the checks only.

type
  Data: 0..2;
  Transfer: 0..1;

  RequesterState: enum { READY, WAITING, RELEASING };
  FrontState: enum { IDLE, REQUEST, RETRY, DONE, RELEASE };

const
  ZERO: 0;
  RESET_VALUE: 1;

var
  -- requester on the register port
  requester: RequesterState;
  reg_req: boolean;
  reg_write: boolean;
  reg_wdata: Data;
  reg_id: Transfer;

  rst_asserted: boolean;
  reg_rst_asserted: boolean;
  rst_clk_edges: 0..3;
  rst_length: 0..3;
  reg_rst_length: 0..3;
  reg_rst_high: 0..3;

  -- reg_clk domain
  reg_reset_sync: array [1..2] of boolean;
  front_in_reset: boolean;
  in_req: boolean;
  in_write: boolean;
  in_wdata: Data;
  in_id: Transfer;
  front: FrontState;
  front_armed: boolean;
  core_req: boolean;
  core_write: boolean;
  core_wdata: Data;
  core_id: Transfer;
  reg_ack: boolean;
  reg_rdata: Data;
  ack_sync: array [1..2] of boolean;
  core_reset_sync: array [1..2] of boolean;

  -- clk domain
  reset_sync: array [1..2] of boolean;
  core_in_reset: boolean;
  req_sync: array [1..2] of boolean;
  armed: boolean;
  core_ack: boolean;
  rdata_hold: Data;
  register: Data;

  -- checker state for the open transfer
  performed: 0..2;
  performed_value: Data;
  lost: boolean;
  reset_reach: 0..3;
  acknowledged: boolean;
  abandoned: boolean;
  quiet: boolean;
  clk_since_reg_clk: boolean;

-- clk edge

rule "clk edge"
begin
  clk_since_reg_clk := true;
  if rst_asserted & rst_clk_edges < 3 then
    rst_clk_edges := rst_clk_edges + 1;
  end;

  if reset_sync[2] then
    -- a perform before this reset is lost with the registers
    if !core_in_reset then
      lost := lost | performed > 0;
      performed := 0;
      reset_reach := 0;
    end;
    armed := false;
    core_ack := false;
    register := RESET_VALUE;
    core_in_reset := true;
  else
    core_in_reset := false;
    if !req_sync[2] then
      armed := true;
    end;
    if armed & req_sync[2] & !core_ack then
      assert core_id = reg_id "a request that is no longer open was performed";
      assert !acknowledged "request performed after its acknowledge";
      assert performed = 0 "request performed twice in one core reset epoch";
      performed := performed + 1;
      if core_write then
        register := core_wdata;
        performed_value := ZERO;
      else
        -- rdata_hold has no reset, so a core reset never changes it while
        -- the reg_clk side samples it
        rdata_hold := register;
        performed_value := register;
      end;
      core_ack := true;
    elsif core_ack & !req_sync[2] then
      core_ack := false;
    end;
  end;

  -- Neither synchronizer into clk is reset. A request synchronizer cleared
  -- by rst_n shows the held request low for two cycles after the reset,
  -- which arms the clk side and performs the request a second time.
  req_sync[2] := req_sync[1];
  req_sync[1] := core_req;
  reset_sync[2] := reset_sync[1];
  reset_sync[1] := rst_asserted;
end;

-- reg_clk edge

-- Every reg_clk cycle contains a clk edge (889 ps against 5 ns). The clk
-- side relies on this to see the request low between two transfers.
rule "reg_clk edge"
  clk_since_reg_clk
==>
var
  ack_before: boolean;
begin
  ack_before := reg_ack;
  clk_since_reg_clk := false;
  if reset_reach < 3 then
    reset_reach := reset_reach + 1;
  end;
  if rst_asserted & rst_clk_edges = 3 & rst_length < 3 then
    rst_length := rst_length + 1;
  end;
  if reg_rst_asserted & reg_rst_length < 3 then
    reg_rst_length := reg_rst_length + 1;
  end;

  -- A request that is high on the first edge of the front end's reset
  -- belongs to the abandoned transfer and stays unarmed until it falls. A
  -- low seen at any other edge arms the next request.
  if reg_reset_sync[2] & !front_in_reset then
    front_armed := !in_req;
  elsif !in_req then
    front_armed := true;
  end;

  if !reg_rst_asserted & reg_rst_high < 3 then
    reg_rst_high := reg_rst_high + 1;
  end;

  if reg_reset_sync[2] then
    front := IDLE;
    core_req := false;
    reg_ack := false;
    reg_rdata := ZERO;
    front_in_reset := true;
  else
    front_in_reset := false;
    switch front
      case IDLE:
        assert !ack_sync[2] "acknowledge without a request";
        if in_req & front_armed & !core_reset_sync[2] then
          core_req := true;
          core_write := in_write;
          core_id := in_id;
          if in_write then
            core_wdata := in_wdata;
          else
            undefine core_wdata;
          end;
          front := REQUEST;
        end;

      -- A core reset seen before the acknowledge withdraws the request, and
      -- the transfer is made again once the core runs.
      case REQUEST:
        if core_reset_sync[2] then
          core_req := false;
          front := RETRY;
        elsif ack_sync[2] then
          reg_ack := true;
          if core_write then
            reg_rdata := ZERO;
          else
            reg_rdata := rdata_hold;
          end;
          core_req := false;
          front := DONE;
        end;

      case RETRY:
        if !core_reset_sync[2] & !ack_sync[2] then
          core_req := true;
          front := REQUEST;
        end;

      case DONE:
        if !in_req then
          reg_ack := false;
          reg_rdata := ZERO;
          front := RELEASE;
        end;

      case RELEASE:
        if !ack_sync[2] then
          front := IDLE;
        end;
    endswitch;
  end;

  -- An acknowledge is checked on the edge that raises it. A perform that a
  -- core reset has since cleared may still be acknowledged in the two
  -- reg_clk edges that the reset takes to reach the front end.
  if reg_ack & !ack_before then
    assert !acknowledged "transfer acknowledged twice";
    assert performed = 1 | (lost & reset_reach <= 2)
      "acknowledged transfer not performed after the core reset";
    acknowledged := true;
  end;

  in_req := reg_req;
  if reg_req then
    in_write := reg_write;
    in_id := reg_id;
    if reg_write then
      in_wdata := reg_wdata;
    else
      undefine in_wdata;
    end;
  else
    undefine in_write;
    undefine in_wdata;
    undefine in_id;
  end;
  ack_sync[2] := ack_sync[1];
  ack_sync[1] := core_ack;
  core_reset_sync[2] := core_reset_sync[1];
  core_reset_sync[1] := core_in_reset;
  reg_reset_sync[2] := reg_reset_sync[1];
  reg_reset_sync[1] := reg_rst_asserted;
end;

-- requester

ruleset write: boolean; value: 1..2 do
  rule "request"
    requester = READY & !reg_rst_asserted & !in_req
  ==>
  begin
    requester := WAITING;
    reg_req := true;
    reg_write := write;
    if write then
      reg_wdata := value;
    else
      undefine reg_wdata;
    end;
    reg_id := 1 - reg_id;
    performed := 0;
    undefine performed_value;
    lost := false;
    acknowledged := false;
  end;
end;

rule "acknowledge seen"
  requester = WAITING & reg_ack & !reg_rst_asserted
==>
begin
  assert !abandoned "abandoned transfer acknowledged";
  assert reg_rdata = performed_value "read data is not the register value";
  requester := RELEASING;
  reg_req := false;
  undefine reg_write;
  undefine reg_wdata;
end;

-- The requester is held in reset with reg_rst_n, because the front end
-- can still raise reg_ack in the two reg_clk cycles that the reset takes
-- through its synchronizer.
rule "acknowledge fallen"
  requester = RELEASING & !reg_ack & !reg_rst_asserted
==>
begin
  requester := READY;
  undefine performed_value;
  abandoned := false;
end;

-- resets

rule "rst_n asserted"
  !rst_asserted & !quiet
==>
begin
  rst_asserted := true;
  rst_clk_edges := 0;
  rst_length := 0;
end;

-- The minimum length of rst_n covers its own synchronizer and then three
-- reg_clk edges, so the reg_clk side always sees the core reset.
rule "rst_n released"
  rst_asserted & rst_length = 3
==>
begin
  rst_asserted := false;
end;

-- The requester may drop its open request at the reset or hold it, and drops
-- a held one later. Between two pulses reg_rst_n stays high for three
-- reg_clk edges, so the front end sees each pulse as a reset of its own.
ruleset hold: boolean do
  rule "reg_rst_n asserted"
    !reg_rst_asserted & !quiet & reg_rst_high = 3
  ==>
  begin
    reg_rst_asserted := true;
    reg_rst_length := 0;
    if requester = WAITING then
      abandoned := true;
      if !hold then
        requester := RELEASING;
        reg_req := false;
        undefine reg_write;
        undefine reg_wdata;
      end;
    end;
  end;
end;

rule "abandoned request dropped"
  requester = WAITING & abandoned & !reg_rst_asserted
==>
begin
  requester := RELEASING;
  reg_req := false;
  undefine reg_write;
  undefine reg_wdata;
end;

-- The minimum length of reg_rst_n covers the dropped request crossing into
-- clk and the acknowledge that it leaves crossing back.
rule "reg_rst_n released"
  reg_rst_asserted & reg_rst_length = 3 & !core_req
  & !req_sync[1] & !req_sync[2] & !core_ack & !ack_sync[1] & !ack_sync[2]
==>
begin
  reg_rst_asserted := false;
  reg_rst_high := 0;
end;

-- From here on no reset is asserted, so the open transfer must be
-- acknowledged without the help of one.
rule "no more resets"
  !quiet
==>
begin
  quiet := true;
end;

startstate
begin
  requester := READY;
  reg_req := false;
  undefine reg_write;
  undefine reg_wdata;
  reg_id := 0;

  -- both resets asserted at power-up
  rst_asserted := true;
  reg_rst_asserted := true;
  rst_clk_edges := 3;
  rst_length := 3;
  reg_rst_length := 3;

  for i: 1..2 do
    reg_reset_sync[i] := true;
    reset_sync[i] := true;
    ack_sync[i] := false;
    core_reset_sync[i] := true;
    req_sync[i] := false;
  end;
  front_in_reset := true;
  in_req := false;
  undefine in_write;
  undefine in_wdata;
  undefine in_id;
  front := IDLE;
  front_armed := false;
  reg_rst_high := 3;
  core_req := false;
  undefine core_write;
  undefine core_wdata;
  undefine core_id;
  reg_ack := false;
  reg_rdata := ZERO;

  core_in_reset := true;
  armed := false;
  core_ack := false;
  rdata_hold := ZERO;
  register := RESET_VALUE;

  performed := 0;
  undefine performed_value;
  lost := false;
  reset_reach := 3;
  acknowledged := false;
  abandoned := false;
  quiet := false;
  clk_since_reg_clk := false;
end;

invariant "reg_ack only for an open request"
  reg_ack -> requester != READY;

invariant "reg_rdata is 0 in reset"
  front_in_reset -> (!reg_ack & reg_rdata = ZERO);

liveness "open transfer acknowledged"
  quiet & requester = READY;
