-- Configuration and status handshakes

-- FIX_WITHDRAW withdraws the status req while the core sees the fabric in
-- reset. FIX_START starts a configuration transfer only while the fabric sees the
-- core out of reset. FIX_CLEAR drops a scheduled clear_counters once the
-- fabric sees the core in reset. FIX_WAIT returns the configuration sender to
-- IDLE for a cycle after every transfer, in which a held AHB write completes.
-- FIX_SHADOW qualifies the status shadow with a valid bit. RATIO
-- limits the clocks to one or two core edges per fabric edge, for the wait
-- bound. Every reset lasts until the other domain has taken RESET_OTHER
-- edges after the first edge of its own domain in reset, and CORE_RESET_OTHER
-- or FABRIC_RESET_OTHER changes that for one reset alone. The specification's
-- minimum of five periods of the slower clock (6.25 ns) gives at least 4 fabric
-- edges after a core reset's first edge and 7 core edges after a fabric reset's.
const
  FIX_WITHDRAW: true;
  FIX_START: true;
  FIX_CLEAR: true;
  FIX_WAIT: true;
  FIX_SHADOW: true;
  RATIO: false;
  RESET_OTHER: 3;
  CORE_RESET_OTHER: RESET_OTHER;
  FABRIC_RESET_OTHER: RESET_OTHER;
  WAIT_LIMIT: 11;

type
  config_t: 0..1;
  count_t: 0..1;
  core_reset_edges_t: 0..CORE_RESET_OTHER;
  fabric_reset_edges_t: 0..FABRIC_RESET_OTHER;
  own_t: 0..2;
  wait_t: 0..WAIT_LIMIT;
  fabric_state_t: enum { F_IDLE, F_LOAD, F_REQ, F_RELEASE };
  status_state_t: enum { S_IDLE, S_REQ, S_RELEASE };
  ahb_t: enum { AHB_NONE, AHB_CONFIG, AHB_COMMAND, AHB_CONFIG_DONE, AHB_COMMAND_DONE };
  command_t: enum { CMD_NONE, CMD_PENDING, CMD_EXCUSED, CMD_DONE };

  snapshot_t: record
    count: count_t;
    epoch: boolean;
    junk: boolean;
    stale: boolean;
  end;

var
  -- fabric domain
  fabric_reset: boolean;
  fabric_own: own_t;
  fabric_other: fabric_reset_edges_t;
  master: config_t;
  scheduled: boolean;
  clear_pending: boolean;
  fabric_state: fabric_state_t;
  hold_config: config_t;
  hold_clear: boolean;
  ack_sync1: boolean;
  ack_sync2: boolean;
  core_seen1: boolean;
  core_seen2: boolean;
  core_seen3: boolean;
  status_sync1: boolean;
  status_sync2: boolean;
  status_ack: boolean;
  shadow: snapshot_t;
  shadow_valid: boolean;
  ahb: ahb_t;
  ahb_value: config_t;
  ahb_excused: boolean;
  wait: wait_t;

  -- core domain
  core_reset: boolean;
  core_own: own_t;
  core_other: core_reset_edges_t;
  req_sync1: boolean;
  req_sync2: boolean;
  ack: boolean;
  core_config: config_t;
  counter: count_t;
  status_state: status_state_t;
  status_hold: snapshot_t;
  status_ack_sync1: boolean;
  status_ack_sync2: boolean;
  fabric_alive1: boolean;
  fabric_alive2: boolean;

  -- clocks and checks
  core_edges: 0..2;
  epoch: boolean;
  seen_epoch: boolean;
  config_hold_fresh: boolean;
  status_hold_fresh: boolean;
  command: command_t;
  flight: command_t;

function Req(): boolean;
begin
  return fabric_state = F_REQ;
end;

function StatusReq(): boolean;
begin
  return status_state = S_REQ;
end;

-- Excuse commands that a reset may lose
procedure ExcuseCommand();
begin
  if command = CMD_PENDING then
    command := CMD_EXCUSED;
  end;
  if flight = CMD_PENDING then
    flight := CMD_EXCUSED;
  end;
  if ahb = AHB_COMMAND_DONE then
    ahb_excused := true;
  end;
end;

-- Drop the scheduled command, legal only after a reset
procedure DropCommand();
begin
  assert command != CMD_PENDING "clear_counters dropped without a core reset";
  command := CMD_NONE;
  flight := CMD_NONE;
end;

-- Load the status hold register and raise req
-- A snapshot taken while the fabric is in reset is marked stale as well,
-- because it is older than the reset's end.
procedure TakeSnapshot();
begin
  status_hold.count := counter;
  status_hold.epoch := epoch;
  status_hold.junk := false;
  status_hold.stale := fabric_reset;
  status_hold_fresh := true;
  status_state := S_REQ;
end;

-- One core_clk edge
procedure CoreEdge(bump: boolean; release: boolean);
var
  old_req_sync2: boolean;
  old_ack: boolean;
  old_status_ack_sync2: boolean;
  old_fabric_alive: boolean;
begin
  if RATIO then
    core_edges := core_edges + 1;
  end;

  if core_reset then
    if core_own < 2 then
      core_own := core_own + 1;
    end;
    req_sync1 := false;
    req_sync2 := false;
    ack := false;
    core_config := 1;
    counter := 0;
    status_state := S_IDLE;
    status_ack_sync1 := false;
    status_ack_sync2 := false;
    fabric_alive1 := false;
    fabric_alive2 := false;
    if release then
      core_reset := false;
      epoch := !epoch;
    end;
  else
    old_req_sync2 := req_sync2;
    old_ack := ack;
    old_status_ack_sync2 := status_ack_sync2;
    old_fabric_alive := fabric_alive2;

    -- count particles
    if bump then
      counter := 1 - counter;
    end;

    -- configuration receive on a rising synchronized req
    if old_req_sync2 & !old_ack then
      assert !config_hold_fresh "core captured the configuration hold register while it changed";
      core_config := hold_config;
      if hold_clear then
        assert flight = CMD_PENDING | flight = CMD_EXCUSED "clear_counters acted on twice or without a command";
        flight := CMD_DONE;
        counter := 0;
      end;
    end;
    ack := old_req_sync2;
    req_sync2 := req_sync1;
    req_sync1 := Req();

    -- status send while the fabric is seen out of reset
    switch status_state
    case S_IDLE:
      assert !old_status_ack_sync2 "status ack seen while the core sends nothing";
      if old_fabric_alive then
        TakeSnapshot();
      end;
    case S_REQ:
      if old_status_ack_sync2 | (FIX_WITHDRAW & !old_fabric_alive) then
        status_state := S_RELEASE;
      end;
    case S_RELEASE:
      if !old_status_ack_sync2 & old_fabric_alive then
        TakeSnapshot();
      end;
    end;
    status_ack_sync2 := status_ack_sync1;
    status_ack_sync1 := status_ack;
    fabric_alive2 := fabric_alive1;
    fabric_alive1 := !fabric_reset;
  end;

  if fabric_reset & fabric_own >= 1 & fabric_other < FABRIC_RESET_OTHER then
    fabric_other := fabric_other + 1;
  end;
  config_hold_fresh := false;
end;

-- One fabric_clk edge
procedure FabricEdge(release: boolean);
var
  old_ack_sync2: boolean;
  old_core_seen2: boolean;
  old_core_seen3: boolean;
  old_status_sync2: boolean;
  old_status_ack: boolean;
  old_scheduled: boolean;
  old_clear_pending: boolean;
  old_state: fabric_state_t;
begin
  if RATIO then
    core_edges := 0;
  end;

  if fabric_reset then
    if fabric_own < 2 then
      fabric_own := fabric_own + 1;
    end;
    fabric_state := F_IDLE;
    ack_sync1 := false;
    ack_sync2 := false;
    core_seen1 := false;
    core_seen2 := false;
    core_seen3 := false;
    status_sync1 := false;
    status_sync2 := false;
    status_ack := false;
    shadow_valid := false;
    master := 1;
    scheduled := false;
    clear_pending := false;
    command := CMD_NONE;
    wait := 0;

    -- repeat a write whose completing cycle the reset cut
    if ahb = AHB_CONFIG_DONE then
      ahb := AHB_CONFIG;
    elsif ahb = AHB_COMMAND_DONE then
      ahb := AHB_COMMAND;
      ahb_excused := false;
    end;
    if release then
      fabric_reset := false;
      scheduled := true;
    end;
  else
    old_ack_sync2 := ack_sync2;
    old_core_seen2 := core_seen2;
    old_core_seen3 := core_seen3;
    old_status_sync2 := status_sync2;
    old_status_ack := status_ack;
    old_scheduled := scheduled;
    old_clear_pending := clear_pending;
    old_state := fabric_state;

    -- configuration send
    switch old_state
    case F_IDLE:
      assert !old_ack_sync2 "configuration ack seen while the fabric sends nothing";
      if old_scheduled & (!FIX_START | old_core_seen2) then
        fabric_state := F_LOAD;
      end;
    case F_LOAD:
      hold_config := master;
      hold_clear := old_clear_pending;
      config_hold_fresh := true;
      if old_clear_pending then
        flight := command;
      else
        flight := CMD_NONE;
      end;
      command := CMD_NONE;
      clear_pending := false;
      if !FIX_START | old_core_seen2 then
        scheduled := false;
        fabric_state := F_REQ;
      else
        fabric_state := F_IDLE;
      end;
    case F_REQ:
      if !old_core_seen2 then
        fabric_state := F_RELEASE;
        scheduled := true;
        if FIX_CLEAR then
          clear_pending := false;
          DropCommand();
        else
          clear_pending := old_clear_pending | hold_clear;
          if hold_clear & command = CMD_NONE then
            command := flight;
          end;
        end;
      elsif old_ack_sync2 then
        fabric_state := F_RELEASE;
      end;
    case F_RELEASE:
      if !old_ack_sync2 then
        if !FIX_WAIT & old_scheduled & old_core_seen2 then
          fabric_state := F_LOAD;
        else
          fabric_state := F_IDLE;
        end;
      end;
    end;
    if FIX_CLEAR & !old_core_seen2 & clear_pending then
      clear_pending := false;
      DropCommand();
    end;

    -- schedule when the core is seen to leave reset
    if old_core_seen2 & !old_core_seen3 then
      scheduled := true;
      seen_epoch := epoch;
    end;

    -- AHB data phase, held while a transfer is open
    switch ahb
    case AHB_CONFIG, AHB_COMMAND:
      if ahb = AHB_COMMAND & !old_core_seen2 then
        ahb := AHB_NONE;
        undefine ahb_value;
        wait := 0;
      elsif old_state != F_IDLE then
        if RATIO then
          assert wait < WAIT_LIMIT "AHB write waited too long";
          wait := wait + 1;
        end;
      else
        if ahb = AHB_CONFIG then
          ahb := AHB_CONFIG_DONE;
        else
          ahb := AHB_COMMAND_DONE;
          ahb_excused := core_reset;
        end;
        wait := 0;
      end;

    -- commit the write at the end of its completing cycle
    case AHB_CONFIG_DONE:
      master := ahb_value;
      scheduled := true;
      ahb := AHB_NONE;
      undefine ahb_value;
    case AHB_COMMAND_DONE:
      scheduled := true;
      if !FIX_CLEAR | old_core_seen2 then
        clear_pending := true;
        if ahb_excused then
          command := CMD_EXCUSED;
        else
          command := CMD_PENDING;
        end;
      end;
      ahb := AHB_NONE;
      ahb_excused := false;
    else
    end;

    -- status receive on a rising synchronized req
    if old_status_sync2 & !old_status_ack then
      assert !status_hold_fresh "fabric captured the status hold register while it changed";
      shadow := status_hold;
      if old_core_seen2 then
        shadow_valid := true;
      end;
    end;
    if !old_core_seen2 then
      shadow_valid := false;
    end;
    status_ack := old_status_sync2;
    status_sync2 := status_sync1;
    status_sync1 := StatusReq();

    ack_sync2 := ack_sync1;
    ack_sync1 := ack;
    core_seen3 := core_seen2;
    core_seen2 := core_seen1;
    core_seen1 := !core_reset;
  end;

  if core_reset & core_own >= 1 & core_other < CORE_RESET_OTHER then
    core_other := core_other + 1;
  end;
  status_hold_fresh := false;
end;

startstate "power up"
  fabric_reset := true;
  fabric_own := 0;
  fabric_other := 0;
  master := 1;
  scheduled := false;
  clear_pending := false;
  fabric_state := F_IDLE;
  undefine hold_config;
  undefine hold_clear;
  ack_sync1 := false;
  ack_sync2 := false;
  core_seen1 := false;
  core_seen2 := false;
  core_seen3 := false;
  status_sync1 := false;
  status_sync2 := false;
  status_ack := false;
  shadow.count := 0;
  shadow.epoch := false;
  shadow.junk := true;
  shadow.stale := false;
  shadow_valid := false;
  ahb := AHB_NONE;
  undefine ahb_value;
  ahb_excused := false;
  wait := 0;
  core_reset := true;
  core_own := 0;
  core_other := 0;
  req_sync1 := false;
  req_sync2 := false;
  ack := false;
  core_config := 1;
  counter := 0;
  status_state := S_IDLE;
  undefine status_hold;
  status_ack_sync1 := false;
  status_ack_sync2 := false;
  fabric_alive1 := false;
  fabric_alive2 := false;
  core_edges := 0;
  epoch := false;
  seen_epoch := false;
  config_hold_fresh := false;
  status_hold_fresh := false;
  command := CMD_NONE;
  flight := CMD_NONE;
end;

-- Clocks
ruleset bump: boolean do
  rule "core edge"
    !RATIO | core_edges < 2
  ==>
    CoreEdge(bump, false);
  end;
end;

rule "core edge, reset released"
  (!RATIO | core_edges < 2) & core_reset & core_own = 2 & core_other = CORE_RESET_OTHER
==>
  CoreEdge(false, true);
end;

rule "fabric edge"
  !RATIO | core_edges >= 1
==>
  FabricEdge(false);
end;

rule "fabric edge, reset released"
  (!RATIO | core_edges >= 1) & fabric_reset & fabric_own = 2 & fabric_other = FABRIC_RESET_OTHER
==>
  FabricEdge(true);
end;

-- Resets assert at any time
rule "core reset asserts"
  !core_reset
==>
  core_reset := true;
  core_own := 0;
  core_other := 0;
  ExcuseCommand();
end;

rule "fabric reset asserts"
  !fabric_reset
==>
  fabric_reset := true;
  fabric_own := 0;
  fabric_other := 0;
  status_hold.stale := true;
  ExcuseCommand();
end;

-- AHB writes
ruleset value: config_t do
  rule "CONFIG write"
    !fabric_reset & ahb = AHB_NONE
  ==>
    ahb := AHB_CONFIG;
    ahb_value := value;
  end;
end;

rule "COMMAND write"
  !fabric_reset & ahb = AHB_NONE
==>
  ahb := AHB_COMMAND;
end;

-- Quiet means both sides out of reset and no transfer open or due
function Quiet(): boolean;
begin
  return !fabric_reset & !core_reset
         & core_seen1 & core_seen2 & core_seen3
         & fabric_state = F_IDLE & !scheduled
         & !req_sync1 & !req_sync2 & !ack & !ack_sync1 & !ack_sync2;
end;

invariant "core configuration equals the master copy when quiet"
  Quiet() -> core_config = master;

invariant "every clear_counters acted on when quiet"
  Quiet() -> command != CMD_PENDING & flight != CMD_PENDING;

invariant "status read returns a snapshot of the current core run"
  (!fabric_reset & core_seen2 & (!FIX_SHADOW | shadow_valid))
  -> (!shadow.junk & shadow.epoch = seen_epoch);

invariant "status read returns a snapshot taken after the last fabric reset"
  (!fabric_reset & core_seen2 & (!FIX_SHADOW | shadow_valid))
  -> !shadow.stale;

liveness "both sides can always become quiet"
  Quiet();
