-- =============================================================================
-- window_messages.m
-- Window protocol of one stream, message level
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and rule switches
-- -----------------------------------------------------------------------------

-- The switches below hold the rules of the design. Each one can be turned off
-- to show the counterexample that made the rule necessary.
const
  SLOTS           : 2;
  BITS            : 3;
  LINES           : 8;
  RESETS          : 2;
  FRONTIER_BOUND  : true;
  CREDIT_FREED    : true;
  ABORT_BEAT      : true;
  POINTER_JUMP    : false;

type
  line_t  : 0..LINES-1;
  slot_t  : 0..SLOTS-1;
  dist_t  : 0..LINES-1;
  epoch_t : 0..RESETS;
  owner_t : enum { FREE, LANDED, READ };
  kind_t  : enum { CORE, PCIE };
  mask_t  : 0..LINES-1;

  entry_t : record
    line  : line_t;
    epoch : epoch_t;
  end;

var
  -- Sender
  credit       : line_t;
  epoch        : epoch_t;
  beat_valid   : boolean;
  beat_line    : line_t;
  beat_epoch   : epoch_t;
  beat_credit  : line_t;

  -- Ingress (clk_pcie)
  pcie_reset   : boolean;
  landed       : array [slot_t] of boolean;
  store        : array [slot_t] of entry_t;
  frontier     : line_t;
  frontier_old : line_t;
  freed        : line_t;
  freed_old    : line_t;
  release_seen : line_t;
  aborted      : boolean;

  -- Dispatch (clk_core)
  core_reset    : boolean;
  release       : line_t;
  release_old   : line_t;
  frontier_seen : line_t;
  freed_seen    : line_t;

  -- Checker state
  owner        : array [slot_t] of owner_t;
  resets_left  : 0..RESETS;

-- -----------------------------------------------------------------------------
-- Pointer arithmetic and Gray code
-- -----------------------------------------------------------------------------

function dist(a : line_t; b : line_t) : dist_t;
begin
  return (a + LINES - b) % LINES;
end;

function gray(v : line_t) : line_t;
begin
  return v ^ (v >> 1);
end;

function ungray(g : line_t) : line_t;
var
  v : line_t;
begin
  v := g;
  for b : 1..BITS-1 do
    v := v ^ (g >> b);
  end;
  return v;
end;

-- A synchroniser that samples a pointer in transition takes each bit of the
-- Gray word from the old or the new value. The rules below sample only while
-- the receiver has not yet seen the new value, since its output never goes back.
function sample(old_value : line_t; new_value : line_t; mask : mask_t) : line_t;
var
  bit   : 0..1;
  word  : line_t;
  place : 0..LINES;
  g_old : line_t;
  g_new : line_t;
begin
  g_old := gray(old_value);
  g_new := gray(new_value);
  word := 0;
  place := 1;
  for b : 0..BITS-1 do
    if (mask / place) % 2 = 1 then
      bit := (g_new / place) % 2;
    else
      bit := (g_old / place) % 2;
    end;
    word := word + bit * place;
    place := place * 2;
  end;
  return ungray(word);
end;

-- A one-step pointer can only be read as its old or its new value
function legal_mask(mask : mask_t) : boolean;
begin
  return POINTER_JUMP | mask = 0 | mask = LINES - 1;
end;

function slot_of(l : line_t) : slot_t;
begin
  return l % SLOTS;
end;

-- -----------------------------------------------------------------------------
-- Start and reset
-- -----------------------------------------------------------------------------

procedure clear_window();
begin
  for s : slot_t do
    landed[s] := false;
    undefine store[s];
    owner[s] := FREE;
  end;
  frontier := 0;
  frontier_old := 0;
  freed := 0;
  freed_old := 0;
  release_seen := 0;
  release := 0;
  release_old := 0;
  frontier_seen := 0;
  freed_seen := 0;
  credit := 0;
end;

startstate "power_up"
begin
  clear_window();
  epoch := 0;
  beat_valid := false;
  undefine beat_line;
  undefine beat_epoch;
  undefine beat_credit;
  aborted := false;
  pcie_reset := false;
  core_reset := false;
  resets_left := RESETS;
end;

-- The reset asserts asynchronously and reaches both sides within one cycle of
-- their own clocks, before a pointer it changes can pass a synchroniser, so the
-- model clears both ends at once. Release is synchronised per side, so each
-- side leaves reset on its own.
ruleset kind : kind_t do
  rule "reset"
    resets_left > 0
  ==>
  begin
    clear_window();
    epoch := epoch + 1;
    resets_left := resets_left - 1;
    pcie_reset := true;
    core_reset := true;
    if kind = PCIE then
      beat_valid := false;
      undefine beat_line;
      undefine beat_epoch;
      undefine beat_credit;
      aborted := false;
    elsif ABORT_BEAT & beat_valid then
      aborted := true;
    end;
  end;
end;

rule "pcie_leaves_reset"
  pcie_reset
==>
begin
  pcie_reset := false;
end;

rule "core_leaves_reset"
  core_reset
==>
begin
  core_reset := false;
end;

-- -----------------------------------------------------------------------------
-- Sender
-- -----------------------------------------------------------------------------

-- A line may be written at any time, inside the credit window, up to one
-- window beyond it, or up to one window behind it (a repeat of a freed line).
-- The ring has only eight lines, so writes further out would alias.
ruleset n : line_t do
  rule "sender_writes"
    !beat_valid
    & !pcie_reset
    & (dist(n, credit) < 2 * SLOTS | dist(credit, n) <= SLOTS)
  ==>
  begin
    beat_valid := true;
    beat_line := n;
    beat_epoch := epoch;
    beat_credit := credit;
  end;
end;

-- -----------------------------------------------------------------------------
-- Ingress
-- -----------------------------------------------------------------------------

rule "ingress_takes_beat"
  beat_valid & !pcie_reset
==>
var
  s         : slot_t;
  in_window : boolean;
  accept    : boolean;
  credited  : boolean;
  repeated  : boolean;
begin
  s := slot_of(beat_line);
  in_window := dist(beat_line, freed) < SLOTS;
  accept := !aborted & in_window & !landed[s];
  credited := dist(beat_line, beat_credit) < SLOTS;
  repeated := (landed[s] & store[s].line = beat_line)
            | dist(beat_line, beat_credit) < dist(freed, beat_credit);

  if accept then
    if owner[s] != FREE then
      error "slot written while it holds an unfreed line";
    end;
    if beat_epoch != epoch then
      error "beat from before the reset written into the new window";
    end;
    landed[s] := true;
    store[s].line := beat_line;
    store[s].epoch := beat_epoch;
    owner[s] := LANDED;
  elsif credited & !repeated & !aborted & beat_epoch = epoch then
    error "write allowed by credit was refused";
  end;

  aborted := false;
  beat_valid := false;
  undefine beat_line;
  undefine beat_epoch;
  undefine beat_credit;
end;

rule "frontier_steps"
  !pcie_reset
  & landed[slot_of(frontier)]
  & (!FRONTIER_BOUND | dist(frontier, freed) < SLOTS)
==>
begin
  frontier_old := frontier;
  frontier := (frontier + 1) % LINES;
end;

-- Only used to show why a pointer must step one line at a time
rule "frontier_jumps_two"
  POINTER_JUMP
  & !pcie_reset
  & landed[slot_of(frontier)]
  & landed[slot_of((frontier + 1) % LINES)]
  & dist(frontier, freed) + 1 < SLOTS
==>
begin
  frontier_old := frontier;
  frontier := (frontier + 2) % LINES;
end;

rule "ingress_frees_slot"
  !pcie_reset & release_seen != freed
==>
var
  s : slot_t;
begin
  s := slot_of(freed);
  if owner[s] != READ then
    error "slot freed before dispatch read it";
  end;
  landed[s] := false;
  undefine store[s];
  owner[s] := FREE;
  freed_old := freed;
  freed := (freed + 1) % LINES;
end;

ruleset mask : mask_t do
  rule "ingress_samples_release"
    !pcie_reset & release_seen != release & legal_mask(mask)
  ==>
  var
    value : line_t;
  begin
    value := sample(release_old, release, mask);
    if dist(value, freed) > dist(frontier, freed) then
      error "release pointer beyond the frontier";
    end;
    release_seen := value;
  end;
end;

-- -----------------------------------------------------------------------------
-- Dispatch
-- -----------------------------------------------------------------------------

ruleset mask : mask_t do
  rule "dispatch_samples_frontier"
    !core_reset & frontier_seen != frontier & legal_mask(mask)
  ==>
  var
    value : line_t;
  begin
    value := sample(frontier_old, frontier, mask);
    if dist(value, release) > SLOTS then
      error "frontier beyond the window";
    end;
    frontier_seen := value;
  end;
end;

ruleset mask : mask_t do
  rule "dispatch_samples_freed"
    !core_reset & freed_seen != freed & legal_mask(mask)
  ==>
  var
    value : line_t;
  begin
    value := sample(freed_old, freed, mask);
    if dist(value, freed_seen) > dist(release, freed_seen) then
      error "freed pointer beyond the release pointer";
    end;
    freed_seen := value;
  end;
end;

rule "dispatch_releases"
  !core_reset & frontier_seen != release
==>
var
  s : slot_t;
begin
  s := slot_of(release);
  if owner[s] != LANDED then
    error "line read before it landed";
  end;
  if store[s].line != release | store[s].epoch != epoch then
    error "line read with another line's data";
  end;
  owner[s] := READ;
  release_old := release;
  release := (release + 1) % LINES;
end;

-- Credit messages are merged, so the sender takes the latest value
rule "sender_takes_credit"
  !core_reset
  & ((CREDIT_FREED & freed_seen != credit)
     | (!CREDIT_FREED & release != credit))
==>
var
  value : line_t;
begin
  if CREDIT_FREED then
    value := freed_seen;
  else
    value := release;
  end;
  if dist(value, credit) > dist(freed, credit) then
    error "credit outside the lines freed since the last credit";
  end;
  credit := value;
end;

-- -----------------------------------------------------------------------------
-- Progress
-- -----------------------------------------------------------------------------

-- Once the resets are spent, the credit must still be able to move on both
-- parities, so the stream can never stall without a reset.
liveness "credit_reaches_even" resets_left = 0 & credit % 2 = 0;
liveness "credit_reaches_odd"  resets_left = 0 & credit % 2 = 1;
