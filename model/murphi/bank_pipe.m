-- ============================================================================
-- bank_pipe.m
-- Bank read-blend-write pipeline, clock by clock
-- ============================================================================

const
  PIXELS      : 3;
  LINES       : 2;
  SLOTS       : 2;
  QUEUE_DEPTH : 4;
  HOLD_MAX    : QUEUE_DEPTH + 3;

  -- Pixel values. A value is the issue number of the op that wrote it,
  -- counted modulo two per pixel.
  CLEAR_VALUE       : 2;
  UNKNOWN_VALUE     : 3;

  -- Set to true by make model-faults only, one at a time. The first lets
  -- an op enter the data pipe behind an unlanded write of its pixel, the
  -- second lets a macro read meet a write of the same word.
  NO_PIXEL_STALL : false;
  NO_READ_DELAY  : false;

type
  Pixel     : 0..PIXELS-1;
  Arrival   : 0..PIXELS;
  LineId    : 0..LINES-1;
  Slot      : 0..SLOTS-1;
  Value     : 0..3;
  HoldCount : 0..HOLD_MAX;
  QueueIndex : 0..QUEUE_DEPTH-1;
  QueueCount : 0..QUEUE_DEPTH;

  Op : record
    valid  : boolean;
    pixel  : Pixel;
    claim  : boolean;
    expect : Value;
    seq    : Value;
  end;

  -- One set of one way, so lines 0 and 1 compete for it.
  Way : record
    valid   : boolean;
    line    : LineId;
    filling : boolean;
    dirty   : boolean;
    hold    : HoldCount;
    written : array [Slot] of boolean;
    data    : array [Slot] of Value;
  end;

var
  boundary    : Op;
  queue       : array [QueueIndex] of Op;
  queue_count : QueueCount;
  read_stage  : Op;
  blend_stage : Op;
  write_stage : Op;
  way         : Way;
  inflight    : array [Pixel] of 0..3;
  memory      : array [Pixel] of Value;
  cleared     : array [LineId] of boolean;
  last_issued : array [Pixel] of Value;

-- ============================================================================
-- Address map
-- ============================================================================

-- Pixels 0 and 1 are the two RGBA8 halves of the one word of line 0.
-- Pixel 2 is in line 1, which maps to the same set.
function line_of(p : Pixel) : LineId;
begin
  return p / SLOTS;
end;

function slot_of(p : Pixel) : Slot;
begin
  return p % SLOTS;
end;

function has_pixel(l : LineId; s : Slot) : boolean;
begin
  return l * SLOTS + s < PIXELS;
end;

function next_value(v : Value) : Value;
begin
  if v = 0 then
    return 1;
  else
    return 0;
  end;
end;

function is_empty(o : Op) : boolean;
begin
  return !o.valid;
end;

procedure clear_op(var o : Op);
begin
  undefine o;
  o.valid := false;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  clear_op(boundary);
  undefine queue;
  queue_count := 0;
  clear_op(read_stage);
  clear_op(blend_stage);
  clear_op(write_stage);
  undefine way;
  way.valid := false;
  for p : Pixel do
    inflight[p]    := 0;
    memory[p]      := 0;
    last_issued[p] := 0;
  end;
  for l : LineId do
    cleared[l] := false;
  end;
end;

-- ============================================================================
-- One clock
-- ============================================================================

ruleset arrival : Arrival; fill_returns : boolean do
  rule "clock"
    true
  ==>
  var
    start_hold  : HoldCount;
    read_delayed : boolean;
    port_busy   : boolean;
    value       : Value;
    line        : LineId;
    slot        : Slot;
  begin
    start_hold := 0;
    if way.valid then
      start_hold := way.hold;
    end;

    -- Macro read
    read_delayed := false;
    if read_stage.valid then
      line := line_of(read_stage.pixel);
      slot := slot_of(read_stage.pixel);
      assert way.valid & way.line = line & !way.filling "read of a line that is not resident";
      if write_stage.valid & line_of(write_stage.pixel) = line & !NO_READ_DELAY then
        read_delayed := true;
      else
        if write_stage.valid & line_of(write_stage.pixel) = line then
          value := UNKNOWN_VALUE;
        elsif way.written[slot] then
          value := way.data[slot];
        else
          value := CLEAR_VALUE;
        end;
        assert value = read_stage.expect "op read a stale value of its pixel";
      end;
    end;

    -- Macro write
    port_busy := false;
    if write_stage.valid then
      line := line_of(write_stage.pixel);
      slot := slot_of(write_stage.pixel);
      assert way.valid & way.line = line & !way.filling "write to a line that is not resident";
      if way.written[slot] then
        value := way.data[slot];
      else
        value := CLEAR_VALUE;
      end;
      assert value = write_stage.expect "writes of a pixel landed out of order";
      way.data[slot]    := write_stage.seq;
      way.written[slot] := true;
      way.dirty := true;
      way.hold  := way.hold - 1;
      inflight[write_stage.pixel] := inflight[write_stage.pixel] - 1;
      port_busy := true;
    end;

    -- Advance the data pipe
    write_stage := blend_stage;
    if read_delayed then
      clear_op(blend_stage);
    else
      blend_stage := read_stage;
      clear_op(read_stage);
    end;

    -- Fill lands when the write port is free
    if way.valid & way.filling & fill_returns & !port_busy then
      for s : Slot do
        if has_pixel(way.line, s) then
          way.data[s]    := memory[way.line * SLOTS + s];
          way.written[s] := true;
        end;
      end;
      way.filling := false;
    end;

    -- Queue head enters the data pipe
    if is_empty(read_stage) & queue_count > 0 then
      line := line_of(queue[0].pixel);
      if !way.filling
         & (NO_PIXEL_STALL | inflight[queue[0].pixel] = 0) then
        assert way.valid & way.line = line "queued op lost its line";
        read_stage := queue[0];
        inflight[queue[0].pixel] := inflight[queue[0].pixel] + 1;
        for i : QueueIndex do
          if i + 1 < queue_count then
            queue[i] := queue[i + 1];
          end;
        end;
        queue_count := queue_count - 1;
        undefine queue[queue_count];
      end;
    end;

    -- Lookup on entry to the op queue. The victim check uses the hold
    -- count registered at the start of the clock, because the eviction
    -- read would otherwise meet the last write of the line.
    if boundary.valid & queue_count < QUEUE_DEPTH then
      line := line_of(boundary.pixel);
      if way.valid & way.line = line then
        way.hold := way.hold + 1;
        queue[queue_count] := boundary;
        queue_count := queue_count + 1;
        clear_op(boundary);
      elsif !way.valid | start_hold = 0 then
        if way.valid then
          assert way.hold = 0 "evicted a held line";
          if way.dirty then
            for s : Slot do
              if has_pixel(way.line, s) then
                if way.written[s] then
                  memory[way.line * SLOTS + s] := way.data[s];
                else
                  memory[way.line * SLOTS + s] := CLEAR_VALUE;
                end;
              end;
            end;
          end;
        end;
        undefine way;
        way.valid := true;
        way.line  := line;
        way.hold  := 1;
        for s : Slot do
          way.written[s] := false;
        end;
        if boundary.claim then
          way.filling := false;
          way.dirty   := true;
        else
          way.filling := true;
          way.dirty   := false;
        end;
        queue[queue_count] := boundary;
        queue_count := queue_count + 1;
        clear_op(boundary);
      end;
    end;

    -- New op at the bank boundary
    if is_empty(boundary) & arrival < PIXELS then
      boundary.valid  := true;
      boundary.pixel  := arrival;
      boundary.claim  := cleared[line_of(arrival)];
      boundary.expect := last_issued[arrival];
      boundary.seq    := next_value(last_issued[arrival]);
      cleared[line_of(arrival)] := false;
      last_issued[arrival] := boundary.seq;
    end;
  end;
end;

-- ============================================================================
-- Fast clear
-- ============================================================================

-- A fast clear reaches the bank as a token behind every older op, so the
-- model applies it only when the bank has drained.
rule "fast clear"
  !boundary.valid & queue_count = 0
  & !read_stage.valid & !blend_stage.valid & !write_stage.valid
  & !(way.valid & way.filling)
==>
begin
  undefine way;
  way.valid := false;
  for p : Pixel do
    memory[p]      := CLEAR_VALUE;
    last_issued[p] := CLEAR_VALUE;
  end;
  for l : LineId do
    cleared[l] := true;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function ops_of_line(l : LineId) : HoldCount;
var
  count : HoldCount;
begin
  count := 0;
  for i : QueueIndex do
    if i < queue_count & line_of(queue[i].pixel) = l then
      count := count + 1;
    end;
  end;
  if read_stage.valid & line_of(read_stage.pixel) = l then
    count := count + 1;
  end;
  if blend_stage.valid & line_of(blend_stage.pixel) = l then
    count := count + 1;
  end;
  if write_stage.valid & line_of(write_stage.pixel) = l then
    count := count + 1;
  end;
  return count;
end;

invariant "hold count matches the ops of the line"
  way.valid -> way.hold = ops_of_line(way.line);

invariant "every queued op has its line resident"
  forall i : QueueIndex do
    i < queue_count -> (way.valid & way.line = line_of(queue[i].pixel))
  end;

invariant "scoreboard matches the data pipe"
  forall p : Pixel do
      ((read_stage.valid & read_stage.pixel = p ? 1 : 0)
       + (blend_stage.valid & blend_stage.pixel = p ? 1 : 0)
       + (write_stage.valid & write_stage.pixel = p ? 1 : 0)) = inflight[p]
    end;

-- Deadlock: from every reachable state the bank can drain.
liveness "every op can retire"
  !boundary.valid & queue_count = 0
  & !read_stage.valid & !blend_stage.valid & !write_stage.valid
  & !(way.valid & way.filling);
