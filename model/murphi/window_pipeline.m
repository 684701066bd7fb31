-- =============================================================================
-- window_pipeline.m
-- Ingress pipeline of one stream, cycle by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and rule switches
-- -----------------------------------------------------------------------------

-- One rule firing of "cycle" is one clk_pcie cycle. The judge stage reads the
-- landed bit and the freed pointer, and the landed bit is set one cycle later
-- with the reorder write. The switches hold the design's bypass and rules.
-- A synchroniser here delivers the new value or keeps its output. An old value
-- is the new value of an earlier cycle, and the Gray sampling itself is checked
-- in the message model.
const
  SLOTS          : 2;
  BITS           : 3;
  LINES          : 8;
  QUEUE          : 2;
  RESETS         : 2;
  LAND_BYPASS    : true;
  FRONTIER_BOUND : true;
  ABORT_BURST    : true;

type
  line_t  : 0..LINES-1;
  slot_t  : 0..SLOTS-1;
  dist_t  : 0..LINES-1;
  epoch_t : 0..RESETS;
  owner_t : enum { FREE, LANDED, READ };
  kind_t  : enum { CORE, PCIE };
  count_t : 0..QUEUE;
  index_t : 0..QUEUE-1;

  -- aw: 0 is no address, else line and length; w: 0 none, 1 full, 2 partial
  aw_t    : 0..2*LINES;
  w_t     : 0..2;
  sample_t : 0..1;
  steps_t : 0..2;

  burst_t : record
    line    : line_t;
    last    : boolean;
    epoch   : epoch_t;
    aborted : boolean;
  end;

var
  -- Address queue, head at index 0
  queue        : array [index_t] of burst_t;
  queue_count  : count_t;

  -- Reorder write stage
  write_valid  : boolean;
  write_slot   : slot_t;
  write_line   : line_t;
  write_epoch  : epoch_t;

  -- Ingress tables
  pcie_reset   : boolean;
  landed       : array [slot_t] of boolean;
  frontier     : line_t;
  freed        : line_t;
  release_seen : line_t;

  -- Reorder buffer contents
  store_line   : array [slot_t] of line_t;
  store_epoch  : array [slot_t] of epoch_t;

  -- Dispatch, reduced to its pointers
  core_reset    : boolean;
  release       : line_t;
  frontier_seen : line_t;

  -- Checker state
  owner        : array [slot_t] of owner_t;
  epoch        : epoch_t;
  resets_left  : 0..RESETS;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

function dist(a : line_t; b : line_t) : dist_t;
begin
  return (a + LINES - b) % LINES;
end;

function slot_of(l : line_t) : slot_t;
begin
  return l % SLOTS;
end;

procedure clear_window();
begin
  for s : slot_t do
    landed[s] := false;
    owner[s] := FREE;
  end;
  frontier := 0;
  freed := 0;
  release_seen := 0;
  release := 0;
  frontier_seen := 0;
  write_valid := false;
  undefine write_slot;
  undefine write_line;
  undefine write_epoch;
end;

procedure clear_queue();
begin
  for i : index_t do
    undefine queue[i];
  end;
  queue_count := 0;
end;

procedure pop_queue();
begin
  for i : index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- -----------------------------------------------------------------------------
-- Start and reset
-- -----------------------------------------------------------------------------

startstate "power_up"
begin
  clear_window();
  clear_queue();
  for s : slot_t do
    undefine store_line[s];
    undefine store_epoch[s];
  end;
  pcie_reset := false;
  core_reset := false;
  epoch := 0;
  resets_left := RESETS;
end;

-- The reset clears both ends at one clock edge. A reorder write in flight at
-- that edge still reaches the macro, which has no reset, but its landed bit is
-- cleared with the rest. A core reset keeps the address queue and marks its
-- bursts aborted. A pcie reset also resets the link and empties the queue.
ruleset kind : kind_t do
  rule "reset"
    resets_left > 0
  ==>
  begin
    if write_valid then
      store_line[write_slot] := write_line;
      store_epoch[write_slot] := write_epoch;
    end;
    clear_window();
    if kind = PCIE then
      clear_queue();
    elsif ABORT_BURST then
      for i : index_t do
        if i < queue_count then
          queue[i].aborted := true;
        end;
      end;
    end;
    epoch := epoch + 1;
    resets_left := resets_left - 1;
    pcie_reset := true;
    core_reset := true;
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
-- One clk_pcie cycle
-- -----------------------------------------------------------------------------

ruleset aw : aw_t; w : w_t; frontier_sample : sample_t;
        steps : steps_t; release_sample : sample_t do
  rule "cycle"
    !pcie_reset
    & (w = 0 | queue_count > 0)
    & (aw = 0 | queue_count < QUEUE)
    & (!core_reset | (frontier_sample = 0 & steps = 0 & release_sample = 0))
    & steps <= dist(frontier_seen, release)
  ==>
  var
    s            : slot_t;
    head         : burst_t;
    landed_now   : boolean;
    in_window    : boolean;
    accept       : boolean;
    next_valid   : boolean;
    next_slot    : slot_t;
    next_line    : line_t;
    next_epoch   : epoch_t;
    frontier_go  : boolean;
    free_go      : boolean;
    free_slot    : slot_t;
    value        : line_t;
  begin
    -- Dispatch side in this cycle
    for k : 1..2 do
      if k <= steps then
        s := slot_of(release);
        if owner[s] != LANDED then
          error "line read before it landed";
        end;
        if store_line[s] != release | store_epoch[s] != epoch then
          error "line read with another line's data";
        end;
        owner[s] := READ;
        release := (release + 1) % LINES;
      end;
    end;

    if frontier_sample = 1 & frontier_seen != frontier then
      value := frontier;
      if dist(value, release) > SLOTS then
        error "frontier beyond the window";
      end;
      frontier_seen := value;
    end;

    -- Judge stage
    next_valid := false;
    if w != 0 then
      head := queue[0];
      s := slot_of(head.line);
      landed_now := landed[s]
                  | (LAND_BYPASS & write_valid & write_slot = s);
      in_window := dist(head.line, freed) < SLOTS;
      accept := w = 1 & !head.aborted & in_window & !landed_now;
      if accept then
        next_valid := true;
        next_slot := s;
        next_line := head.line;
        next_epoch := head.epoch;
      end;
      if head.last then
        pop_queue();
      else
        queue[0].line := (head.line + 1) % LINES;
        queue[0].last := true;
      end;
    end;

    -- Frontier and free read this cycle's tables
    frontier_go := landed[slot_of(frontier)]
                 & (!FRONTIER_BOUND | dist(frontier, freed) < SLOTS);
    free_go := release_seen != freed;
    free_slot := slot_of(freed);

    -- Reorder write and landed set
    if write_valid then
      if owner[write_slot] != FREE then
        error "slot written while it holds an unfreed line";
      end;
      if write_epoch != epoch then
        error "beat from before the reset written into the new window";
      end;
      if free_go & free_slot = write_slot then
        error "landing and free of one slot in one cycle";
      end;
      store_line[write_slot] := write_line;
      store_epoch[write_slot] := write_epoch;
      landed[write_slot] := true;
      owner[write_slot] := LANDED;
    end;

    if free_go then
      if owner[free_slot] != READ then
        error "slot freed before dispatch read it";
      end;
      landed[free_slot] := false;
      owner[free_slot] := FREE;
      freed := (freed + 1) % LINES;
    end;

    if frontier_go then
      frontier := (frontier + 1) % LINES;
    end;

    write_valid := next_valid;
    if next_valid then
      write_slot := next_slot;
      write_line := next_line;
      write_epoch := next_epoch;
    else
      undefine write_slot;
      undefine write_line;
      undefine write_epoch;
    end;

    -- Address channel
    if aw != 0 then
      queue[queue_count].line := (aw - 1) % LINES;
      queue[queue_count].last := aw <= LINES;
      queue[queue_count].epoch := epoch;
      queue[queue_count].aborted := false;
      queue_count := queue_count + 1;
    end;

    -- Release pointer through the synchroniser
    if release_sample = 1 & release_seen != release then
      value := release;
      if dist(value, freed) > dist(frontier, freed) then
        error "release pointer beyond the frontier";
      end;
      release_seen := value;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Progress
-- -----------------------------------------------------------------------------

liveness "release_reaches_even" resets_left = 0 & release % 2 = 0;
liveness "release_reaches_odd"  resets_left = 0 & release % 2 = 1;
