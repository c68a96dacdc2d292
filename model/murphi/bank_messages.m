-- row and patch ownership between writer, engine and reader, and the reference write acknowledgement

const
  ROWS: 2;
  REF_QUEUE: 2;
  COUNT: 4;

  -- decisions, each false value is the rule before its counterexample
  BUSY_AFTER_IMAGE_START: true;
  BUSY_IS_ENGINE_WORK: true;
  READER_TAKES_IMAGE_WHILE_DRAINING: true;
  PENDING_BY_COUNT: true;

type
  row_t: 0 .. ROWS - 1;
  patch_t: 0 .. 1;
  count_t: 0 .. COUNT - 1;

  -- what a row of the banks holds
  stage_t: enum { FREE, FILLING, WRITTEN, RANGING, RANGED, AZIMUTH, IMAGE };

  row_state_t: record
    stage: stage_t;
    patch: patch_t;
  end;

  writer_t: record
    mode: enum { W_IDLE, W_ROW, W_GAP };
    row: row_t;
    patch: patch_t;
    row_written: boolean;
    written_row: row_t;
    abort: boolean;
  end;

  engine_t: record
    mode: enum { E_WAIT, E_RANGE, E_AZIMUTH };
    row: row_t;
    rows_written: 0 .. ROWS;
    rows_done: 0 .. ROWS;
    discard: boolean;
    busy: boolean;
    azimuth_busy: boolean;
    image_start: boolean;
  end;

  reader_t: record
    reading: boolean;
    row: row_t;
    patch: patch_t;
    rows_read: 0 .. ROWS;
    draining: boolean;
    idle: boolean;
  end;

  queue_t: record
    count: 0 .. REF_QUEUE;
    idle: boolean;
    request_sync: boolean;
    request_seen: boolean;
    acknowledge: boolean;
    done: count_t;
    landed: count_t;
  end;

  ring_t: record
    master: enum { M_IDLE, M_POLL };
    request: boolean;
    acknowledge_sync: boolean;
    idle_sync: boolean;
    done_sync: count_t;
    sent: count_t;
    pending: boolean;
  end;

var
  rows: array [row_t] of row_state_t;
  writer: writer_t;
  engine: engine_t;
  reader: reader_t;
  queue: queue_t;
  ring: ring_t;

procedure start_row(p: row_t);
begin
  assert "writer overwrites a row that is not free"
    rows[p].stage != IMAGE & rows[p].stage != RANGING & rows[p].stage != AZIMUTH;
  rows[p].stage := FILLING;
  rows[p].patch := writer.patch;
  writer.mode := W_ROW;
  writer.row := p;
end;

procedure drop_patch();
begin
  writer.mode := W_IDLE;
  undefine writer.row;
end;

-- a patch start after the idle gap
procedure patch_start(busy_seen: boolean; azimuth_seen: boolean; reader_idle_seen: boolean;
                      rows_read_seen: 0 .. ROWS);
begin
  if busy_seen then
    assert "patch dropped as too early outside the azimuth pass" azimuth_seen;
    drop_patch();
  elsif !(reader_idle_seen | rows_read_seen > 0) then
    drop_patch();
  else
    writer.patch := 1 - writer.patch;
    start_row(0);
  end;
end;

function ring_pending(): boolean;
begin
  if PENDING_BY_COUNT then
    return ring.sent != ring.done_sync | ring.request != ring.acknowledge_sync;
  end;
  return ring.pending;
end;

startstate "reset"
begin
  for r: row_t do
    rows[r].stage := FREE;
    undefine rows[r].patch;
  end;

  writer.mode := W_IDLE;
  undefine writer.row;
  writer.patch := 0;
  writer.row_written := false;
  undefine writer.written_row;
  writer.abort := false;

  engine.mode := E_WAIT;
  undefine engine.row;
  engine.rows_written := 0;
  engine.rows_done := 0;
  engine.discard := false;
  engine.busy := false;
  engine.azimuth_busy := false;
  engine.image_start := false;

  reader.reading := false;
  undefine reader.row;
  undefine reader.patch;
  reader.rows_read := 0;
  reader.draining := false;
  reader.idle := true;

  queue.count := 0;
  queue.idle := true;
  queue.request_sync := false;
  queue.request_seen := false;
  queue.acknowledge := false;
  queue.done := 0;
  queue.landed := 0;

  ring.master := M_IDLE;
  ring.request := false;
  ring.acknowledge_sync := false;
  ring.idle_sync := true;
  ring.done_sync := 0;
  ring.sent := 0;
  ring.pending := false;
end;

-- one core cycle. front: 0 nothing, 1 last sample of the row, 2 pulse start, 3 patch start inside a patch.
-- step: the engine's current row or azimuth pass ends. store: the engine reads the reference store.
-- read: the reader's reads of its current row are all granted. sink: the image link takes the waiting beats.
ruleset front: 0 .. 3; step: boolean; store: boolean; read: boolean; sink: boolean do
  rule "core cycle"
      (front != 1 | writer.mode = W_ROW)
    & (front != 2 | writer.mode != W_IDLE | (engine.mode != E_RANGE & engine.rows_done >= engine.rows_written
                                              & !writer.row_written))
    & (front != 3 | (writer.mode != W_IDLE & engine.mode != E_RANGE & engine.rows_done >= engine.rows_written
                     & !writer.row_written))
    & (!step | engine.mode != E_WAIT)
    & (!store | engine.mode != E_WAIT)
    & (!read | reader.reading)
    & (!sink | reader.draining)
  ==>
  var
    busy_seen: boolean;
    azimuth_seen: boolean;
    reader_idle_seen: boolean;
    rows_read_seen: 0 .. ROWS;
    row_written_seen: boolean;
    written_row_seen: row_t;
    abort_seen: boolean;
    image_start_seen: boolean;
    next_row: row_t;
  begin
    -- every signal between units leaves a register
    busy_seen := engine.busy;
    azimuth_seen := engine.azimuth_busy;
    reader_idle_seen := reader.idle;
    rows_read_seen := reader.rows_read;
    row_written_seen := writer.row_written;
    if row_written_seen then
      written_row_seen := writer.written_row;
    end;
    abort_seen := writer.abort;
    image_start_seen := engine.image_start;
    writer.row_written := false;
    undefine writer.written_row;
    writer.abort := false;
    engine.image_start := false;

    -- engine
    if row_written_seen then
      assert "row_written during the azimuth pass" engine.mode != E_AZIMUTH;
      assert "row_written out of order" written_row_seen = engine.rows_written;
      engine.rows_written := engine.rows_written + 1;
    end;
    if abort_seen then
      assert "patch_abort during the azimuth pass" engine.mode != E_AZIMUTH;
      engine.rows_written := 0;
      if engine.mode = E_RANGE then
        engine.discard := true;
      else
        engine.rows_done := 0;
      end;
    end;

    if engine.mode = E_RANGE & step then
      rows[engine.row].stage := RANGED;
      undefine engine.row;
      engine.mode := E_WAIT;
      if engine.discard then
        engine.discard := false;
        engine.rows_done := 0;
      else
        engine.rows_done := engine.rows_done + 1;
      end;
    elsif engine.mode = E_AZIMUTH & step then
      for r: row_t do
        rows[r].stage := IMAGE;
      end;
      engine.mode := E_WAIT;
      engine.rows_done := 0;
      engine.rows_written := 0;
      engine.image_start := true;
    end;

    if engine.mode = E_WAIT then
      if engine.rows_done < engine.rows_written then
        engine.row := engine.rows_done;
        assert "range pass on a row that is not fully written"
          rows[engine.row].stage = WRITTEN & rows[engine.row].patch = rows[0].patch;
        rows[engine.row].stage := RANGING;
        engine.mode := E_RANGE;
      elsif engine.rows_done = ROWS then
        assert "azimuth pass over rows of two patches"
          forall r: row_t do rows[r].stage = RANGED & rows[r].patch = rows[0].patch end;
        for r: row_t do
          rows[r].stage := AZIMUTH;
        end;
        engine.mode := E_AZIMUTH;
      end;
    end;

    engine.azimuth_busy := engine.mode = E_AZIMUTH | (BUSY_AFTER_IMAGE_START & engine.image_start);
    if BUSY_IS_ENGINE_WORK then
      engine.busy := engine.mode != E_WAIT | engine.rows_done < engine.rows_written | engine.azimuth_busy;
    else
      engine.busy := engine.mode != E_WAIT | engine.rows_written > 0 | engine.azimuth_busy;
    end;

    -- image reader
    if read then
      assert "reader reads a row that is not its image"
        rows[reader.row].stage = IMAGE & rows[reader.row].patch = reader.patch;
      rows[reader.row].stage := FREE;
      undefine rows[reader.row].patch;
      reader.rows_read := reader.row + 1;
      reader.draining := true;
      if reader.row = ROWS - 1 then
        reader.reading := false;
        undefine reader.row;
        undefine reader.patch;
      else
        reader.row := reader.row + 1;
      end;
    elsif sink then
      reader.draining := false;
    end;
    if image_start_seen then
      if READER_TAKES_IMAGE_WHILE_DRAINING then
        assert "image_start while the reader is reading" !reader.reading;
      else
        assert "image_start while the reader is busy" !reader.reading & !reader.draining;
      end;
      reader.reading := true;
      reader.row := 0;
      reader.patch := rows[0].patch;
      reader.rows_read := 0;
    end;
    if READER_TAKES_IMAGE_WHILE_DRAINING then
      reader.idle := !reader.reading;
    else
      reader.idle := !reader.reading & !reader.draining;
    end;

    -- sample writer
    if front = 1 then
      rows[writer.row].stage := WRITTEN;
      writer.row_written := true;
      writer.written_row := writer.row;
      if writer.row = ROWS - 1 then
        drop_patch();
      else
        writer.mode := W_GAP;
      end;
    elsif front = 2 then
      if writer.mode = W_IDLE then
        patch_start(busy_seen, azimuth_seen, reader_idle_seen, rows_read_seen);
      elsif writer.mode = W_ROW then
        writer.abort := true;
        drop_patch();
      else
        next_row := writer.row + 1;
        if reader_idle_seen | rows_read_seen > next_row then
          start_row(next_row);
        else
          writer.abort := true;
          drop_patch();
        end;
      end;
    elsif front = 3 then
      writer.abort := true;
      patch_start(busy_seen, azimuth_seen, reader_idle_seen, rows_read_seen);
    end;

    -- core side of the reference write path
    if queue.count > 0 & !store then
      queue.count := queue.count - 1;
      queue.done := (queue.done + 1) % COUNT;
      queue.landed := (queue.landed + 1) % COUNT;
    end;
    if queue.request_sync != queue.request_seen then
      queue.request_seen := queue.request_sync;
      queue.acknowledge := queue.request_sync;
      if queue.count = REF_QUEUE then
        error "reference queue overflow with a master that waits for pending";
      end;
      queue.count := queue.count + 1;
    end;
    queue.idle := queue.count = 0;
  end;
end;

-- ring side, asynchronous to the core; each synchronizer delivers its source after any delay

rule "ring master writes REF_DATA"
  ring.master = M_IDLE
==>
begin
  assert "REF_DATA write while the bridge holds the previous one" ring.request = ring.acknowledge_sync;
  ring.request := !ring.request;
  ring.sent := (ring.sent + 1) % COUNT;
  if !PENDING_BY_COUNT then
    ring.pending := true;
  end;
  ring.master := M_POLL;
end;

rule "ring master reads STATUS"
  ring.master = M_POLL & !ring_pending()
==>
begin
  assert "pending cleared before the word is in the reference store" queue.landed = ring.sent;
  ring.master := M_IDLE;
end;

rule "request reaches the core side"
  queue.request_sync != ring.request
==>
begin
  queue.request_sync := ring.request;
end;

rule "acknowledge reaches the ring side"
  ring.acknowledge_sync != queue.acknowledge
==>
begin
  ring.acknowledge_sync := queue.acknowledge;
end;

rule "queue count reaches the ring side"
  ring.done_sync != queue.done
==>
begin
  ring.done_sync := queue.done;
end;

rule "queue idle reaches the ring side"
  !PENDING_BY_COUNT & ring.idle_sync != queue.idle
==>
begin
  ring.idle_sync := queue.idle;
end;

rule "ring side clears pending on idle"
  !PENDING_BY_COUNT & ring.pending & ring.idle_sync
==>
begin
  ring.pending := false;
end;

liveness "every patch is compressed or dropped" engine.mode = E_WAIT & engine.rows_written = 0;
liveness "every image is read out" !reader.reading & !reader.draining;
liveness "every reference write is acknowledged" ring.master = M_IDLE;
