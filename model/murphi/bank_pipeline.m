-- bank access of the slice, cycle by cycle, at the smallest size where the requesters collide

const
  BANKS: 4;
  ROWS: 2;
  WORDS: 4;
  RANGE_PASSES: 2;
  AZIMUTH_PASSES: 2;
  PASSES_MAX: 2;
  LAG: 3;
  ISSUE_GAP: 2;
  WRITER_BUFFER: 2;
  READER_CREDITS: 3;
  READER_WAIT: 3;
  REF_WORDS: 2;
  REF_QUEUE: 2;
  RANGE_REF_PASS: 0;
  AZIMUTH_REF_PASS: 1;
  FINAL: RANGE_PASSES + AZIMUTH_PASSES;

  -- decisions, each false value is the rule before its counterexample
  FLUSH_ON_DROP: true;
  DRAIN_BETWEEN_REF_PASSES: true;

type
  bank_t: 0 .. BANKS - 1;
  row_t: 0 .. ROWS - 1;
  word_t: 0 .. WORDS - 1;
  version_t: 0 .. FINAL;
  pass_t: 0 .. PASSES_MAX - 1;
  group_t: 0 .. WORDS - 1;
  member_t: 0 .. ROWS - 1;
  patch_t: 0 .. 1;
  ref_t: 0 .. REF_WORDS - 1;
  kind_t: enum { RANGE, AZIMUTH };

  point_t: record
    row: row_t;
    word: word_t;
  end;

  slot_t: record
    valid: boolean;
    kind: kind_t;
    row: row_t;
    pass: pass_t;
    group: group_t;
  end;

  writer_t: record
    mode: enum { W_IDLE, W_ROW, W_GAP };
    row: row_t;
    word: word_t;
    half: boolean;
    patch: patch_t;
    count: 0 .. WRITER_BUFFER;
    buffer: array [0 .. WRITER_BUFFER - 1] of point_t;
    row_written: boolean;
    written_row: row_t;
    abort: boolean;
  end;

  reader_t: record
    reading: boolean;
    row: row_t;
    word: word_t;
    patch: patch_t;
    rows_read: 0 .. ROWS;
    flight: array [1 .. 2] of boolean;
    held: 0 .. READER_CREDITS;
    wait: 0 .. READER_WAIT;
  end;

  engine_t: record
    mode: enum { E_IDLE, E_RANGE, E_AZIMUTH, E_FINISH };
    row: row_t;
    pass: pass_t;
    group: group_t;
    wait: 0 .. ISSUE_GAP - 1;
    rows_written: 0 .. ROWS;
    rows_done: 0 .. ROWS;
    discard: boolean;
    busy: boolean;
    image_start: boolean;
  end;

  queue_t: record
    count: 0 .. REF_QUEUE;
    address: array [0 .. REF_QUEUE - 1] of ref_t;
    overflow: boolean;
  end;

var
  data: array [row_t] of array [word_t] of version_t;
  owner: array [row_t] of patch_t;
  writer: writer_t;
  reader: reader_t;
  engine: engine_t;
  pipe: array [1 .. LAG] of slot_t;
  commit: slot_t;
  row_exp: array [row_t] of 0 .. RANGE_PASSES;
  col_exp: array [word_t] of 0 .. AZIMUTH_PASSES;
  queue: queue_t;
  ref_store: array [ref_t] of boolean;
  snapshot: array [ref_t] of boolean;

-- bank function and group tables

function bank_of(p: point_t): bank_t;
begin
  return (p.word + p.row) % BANKS;
end;

function pass_count(k: kind_t): 1 .. PASSES_MAX;
begin
  if k = RANGE then
    return RANGE_PASSES;
  end;
  return AZIMUTH_PASSES;
end;

function group_count(k: kind_t): 1 .. WORDS;
begin
  if k = RANGE then
    return WORDS / 2;
  end;
  return WORDS;
end;

function group_size(k: kind_t): 1 .. ROWS;
begin
  if k = RANGE then
    return 2;
  end;
  return ROWS;
end;

-- range pass k pairs words a stride of WORDS/2^(k+1) apart, azimuth groups are whole columns
function member(s: slot_t; i: member_t): point_t;
var
  p: point_t;
  stride: 1 .. WORDS;
begin
  if s.kind = RANGE then
    stride := (WORDS / 2) >> s.pass;
    p.row := s.row;
    p.word := (s.group / stride) * 2 * stride + s.group % stride + i * stride;
  else
    p.row := i;
    p.word := s.group;
  end;
  return p;
end;

function version_before(s: slot_t): version_t;
begin
  if s.kind = RANGE then
    return s.pass;
  end;
  return RANGE_PASSES + s.pass;
end;

function is_ref_pass(k: kind_t; pass: pass_t): boolean;
begin
  return (k = RANGE & pass = RANGE_REF_PASS) | (k = AZIMUTH & pass = AZIMUTH_REF_PASS);
end;

function ref_address(s: slot_t): ref_t;
begin
  if s.kind = RANGE then
    return s.group % REF_WORDS;
  end;
  return s.group * REF_WORDS / WORDS;
end;

function pipe_empty(): boolean;
begin
  return forall i: 1 .. LAG do !pipe[i].valid end;
end;

function range_work(): boolean;
begin
  return engine.mode = E_RANGE | engine.rows_done < engine.rows_written
    | exists i: 1 .. LAG do pipe[i].valid end;
end;

procedure clear_slot(var s: slot_t);
begin
  s.valid := false;
  undefine s.kind;
  undefine s.row;
  undefine s.pass;
  undefine s.group;
end;

startstate "reset"
begin
  undefine data;
  for r: row_t do
    owner[r] := 0;
    row_exp[r] := 0;
  end;
  for w: word_t do
    col_exp[w] := 0;
  end;

  writer.mode := W_IDLE;
  undefine writer.row;
  undefine writer.word;
  undefine writer.half;
  writer.patch := 0;
  writer.count := 0;
  undefine writer.buffer;
  writer.row_written := false;
  undefine writer.written_row;
  writer.abort := false;

  reader.reading := false;
  undefine reader.row;
  undefine reader.word;
  undefine reader.patch;
  reader.rows_read := 0;
  reader.flight[1] := false;
  reader.flight[2] := false;
  reader.held := 0;
  undefine reader.wait;

  engine.mode := E_IDLE;
  undefine engine.row;
  undefine engine.pass;
  undefine engine.group;
  engine.wait := 0;
  engine.rows_written := 0;
  engine.rows_done := 0;
  engine.discard := false;
  engine.busy := false;
  engine.image_start := false;

  for i: 1 .. LAG do
    clear_slot(pipe[i]);
  end;
  clear_slot(commit);

  queue.count := 0;
  undefine queue.address;
  queue.overflow := false;
  for a: ref_t do
    ref_store[a] := false;
  end;
  undefine snapshot;
end;

-- one cycle. front: 0 nothing, 1 sample, 2 pulse start. ready: img_ready. push: 0 nothing, a+1 a ring write to word a
ruleset front: 0 .. 2; ready: boolean; push: 0 .. REF_WORDS do
  rule "cycle"
      (front != 1 | writer.mode = W_ROW)
    & (front != 2 | writer.mode = W_GAP
       | (writer.mode = W_IDLE & !range_work() & writer.count = 0 & !writer.row_written & !writer.abort))
    & (!ready | reader.held > 0)
  ==>
  var
    busy_seen: boolean;
    reader_idle_seen: boolean;
    rows_read_seen: 0 .. ROWS;
    row_written_seen: boolean;
    written_row_seen: row_t;
    abort_seen: boolean;
    image_start_seen: boolean;
    used: array [bank_t] of boolean;
    s: slot_t;
    issued: slot_t;
    p: point_t;
    b: bank_t;
    free: boolean;
    ref_read: boolean;
    engine_read: array [bank_t] of boolean;
    granted_read: boolean;
    next_row: row_t;
  begin
    -- registered signals between units
    busy_seen := engine.busy;
    reader_idle_seen := !reader.reading;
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

    for i: bank_t do
      used[i] := false;
      engine_read[i] := false;
    end;
    clear_slot(issued);
    ref_read := false;

    -- exponent known one cycle after the last write-back of a block's pass
    if commit.valid then
      if commit.kind = RANGE then
        row_exp[commit.row] := commit.pass + 1;
      else
        col_exp[commit.group] := commit.pass + 1;
      end;
      clear_slot(commit);
    end;

    -- pre-shift reads the exponent table in cycle 2
    s := pipe[2];
    if s.valid then
      if s.kind = RANGE then
        assert "pre-shift before the exponent of the previous range pass" row_exp[s.row] = s.pass;
      elsif s.pass = 0 then
        assert "azimuth pre-shift before every row exponent" forall r: row_t do row_exp[r] = RANGE_PASSES end;
      else
        assert "pre-shift before the exponent of the previous azimuth pass" col_exp[s.group] = s.pass;
      end;
    end;

    -- engine write-back, never waits
    s := pipe[LAG];
    if s.valid then
      for i := 0 to group_size(s.kind) - 1 do
        p := member(s, i);
        b := bank_of(p);
        assert "two write-backs on one bank" !used[b];
        used[b] := true;
        assert "write-back over a word that changed since its read"
          !isundefined(data[p.row][p.word]) & data[p.row][p.word] = version_before(s);
        data[p.row][p.word] := version_before(s) + 1;
      end;
      if s.kind = AZIMUTH | s.group = group_count(s.kind) - 1 then
        commit := s;
      end;
    end;

    -- writer, second in the grant order
    if writer.count > 0 then
      p := writer.buffer[0];
      b := bank_of(p);
      if used[b] then
        cover "write-back holds off the writer" true;
      else
        used[b] := true;
        assert "writer overwrites an unread image word"
          isundefined(data[p.row][p.word]) | data[p.row][p.word] != FINAL;
        data[p.row][p.word] := 0;
        for i: 0 .. WRITER_BUFFER - 1 do
          if i + 1 < writer.count then
            writer.buffer[i] := writer.buffer[i + 1];
          else
            undefine writer.buffer[i];
          end;
        end;
        writer.count := writer.count - 1;
        if p.word = WORDS - 1 then
          writer.row_written := true;
          writer.written_row := p.row;
        end;
      end;
    end;

    -- engine strobes from the writer
    if row_written_seen then
      assert "row written during the azimuth pass" engine.mode != E_AZIMUTH & engine.mode != E_FINISH;
      assert "row written out of order" written_row_seen = engine.rows_written;
      engine.rows_written := engine.rows_written + 1;
    end;
    if abort_seen then
      assert "patch abort during the azimuth pass" engine.mode != E_AZIMUTH & engine.mode != E_FINISH;
      engine.rows_written := 0;
      if engine.mode = E_RANGE then
        engine.discard := true;
      else
        engine.rows_done := 0;
      end;
    end;

    -- sequencer
    if engine.mode = E_IDLE then
      if engine.rows_done < engine.rows_written then
        engine.mode := E_RANGE;
        engine.row := engine.rows_done;
        engine.pass := 0;
        engine.group := 0;
        row_exp[engine.row] := 0;
        assert "range pass on a row of another patch" owner[engine.row] = owner[0];
      elsif engine.rows_done = ROWS & pipe_empty() then
        engine.mode := E_AZIMUTH;
        undefine engine.row;
        engine.pass := 0;
        engine.group := 0;
        for w: word_t do
          col_exp[w] := 0;
        end;
        assert "azimuth pass over rows of two patches" forall r: row_t do owner[r] = owner[0] end;
      end;
    elsif engine.mode = E_FINISH then
      if pipe_empty() & !commit.valid then
        engine.mode := E_IDLE;
        undefine engine.pass;
        undefine engine.group;
        engine.rows_done := 0;
        engine.rows_written := 0;
        engine.image_start := true;
      end;
    end;

    -- engine read, third
    if engine.wait > 0 then
      engine.wait := engine.wait - 1;
    elsif (engine.mode = E_RANGE | engine.mode = E_AZIMUTH) & (engine.group != 0 | pipe_empty()) then
      issued.valid := true;
      issued.kind := engine.mode = E_RANGE ? RANGE : AZIMUTH;
      if issued.kind = RANGE then
        issued.row := engine.row;
      end;
      issued.pass := engine.pass;
      issued.group := engine.group;
      free := true;
      for i := 0 to group_size(issued.kind) - 1 do
        p := member(issued, i);
        b := bank_of(p);
        for j := 0 to ROWS - 1 do
          if j < i then
            assert "two words of a group in one bank" bank_of(member(issued, j)) != b;
          end;
        end;
        if used[b] then
          free := false;
        end;
      end;
      if free then
        for i := 0 to group_size(issued.kind) - 1 do
          p := member(issued, i);
          used[bank_of(p)] := true;
          engine_read[bank_of(p)] := true;
          assert "read before the write-back of the previous pass"
            !isundefined(data[p.row][p.word]) & data[p.row][p.word] = version_before(issued);
        end;

        -- reference coefficients are read with the group
        if is_ref_pass(issued.kind, issued.pass) then
          ref_read := true;
          if issued.group = 0 then
            for a: ref_t do
              snapshot[a] := ref_store[a];
            end;
          end;
          assert "one reference pass reads two values of a word"
            snapshot[ref_address(issued)] = ref_store[ref_address(issued)];
        end;

        engine.wait := ISSUE_GAP - 1;
        if engine.group = group_count(issued.kind) - 1 then
          if is_ref_pass(issued.kind, issued.pass) then
            undefine snapshot;
          end;
          engine.group := 0;
          if engine.pass = pass_count(issued.kind) - 1 then
            undefine engine.pass;
            undefine engine.group;
            if issued.kind = RANGE then
              undefine engine.row;
              engine.mode := E_IDLE;
              if engine.discard then
                engine.discard := false;
                engine.rows_done := 0;
              else
                engine.rows_done := engine.rows_done + 1;
              end;
            else
              engine.mode := E_FINISH;
            end;
          else
            engine.pass := engine.pass + 1;
          end;
        else
          engine.group := engine.group + 1;
        end;
      else
        cover "read issue stalls" true;
        clear_slot(issued);
      end;
    end;

    -- image reader, last in the grant order
    granted_read := false;
    if reader.reading
       & reader.held + (reader.flight[1] ? 1 : 0) + (reader.flight[2] ? 1 : 0) < READER_CREDITS then
      p.row := reader.row;
      p.word := reader.word;
      b := bank_of(p);
      -- the reader ranks last, so its refusals are counted until its next grant, also across cycles without credit
      if used[b] then
        cover "engine read holds off the reader" engine_read[b];
        cover "writer or write-back holds off the reader" !engine_read[b];
        assert "reader refused its bank too often in a row" reader.wait < READER_WAIT;
        reader.wait := reader.wait + 1;
      else
        used[b] := true;
        granted_read := true;
        reader.wait := 0;
        assert "reader reads a word that is not its image"
          !isundefined(data[p.row][p.word]) & data[p.row][p.word] = FINAL & owner[p.row] = reader.patch;
        assert "reader reads a column exponent that is not its image's" col_exp[p.word] = AZIMUTH_PASSES;
        undefine data[p.row][p.word];
        if reader.word = WORDS - 1 then
          reader.rows_read := reader.row + 1;
          if reader.row = ROWS - 1 then
            reader.reading := false;
            undefine reader.row;
            undefine reader.word;
            undefine reader.patch;
            undefine reader.wait;
          else
            reader.row := reader.row + 1;
            reader.word := 0;
          end;
        else
          reader.word := reader.word + 1;
        end;
      end;
    end;

    -- image link and read data return
    if ready then
      reader.held := reader.held - 1;
    end;
    if reader.flight[2] then
      reader.held := reader.held + 1;
    end;
    reader.flight[2] := reader.flight[1];
    reader.flight[1] := granted_read;

    for i := LAG to 2 by -1 do
      pipe[i] := pipe[i - 1];
    end;
    pipe[1] := issued;

    -- busy falls the cycle after image_start
    engine.busy := engine.mode != E_IDLE | engine.rows_done < engine.rows_written
      | engine.rows_done = ROWS | !pipe_empty() | engine.image_start;

    -- image reader takes image_start
    if image_start_seen then
      assert "image_start while the reader is reading" !reader.reading;
      reader.reading := true;
      reader.row := 0;
      reader.word := 0;
      reader.patch := owner[0];
      reader.rows_read := 0;
      reader.wait := 0;
    end;

    -- reference write queue, drained outside reference passes
    if queue.count > 0 & !ref_read & (!DRAIN_BETWEEN_REF_PASSES | isundefined(snapshot[0])) then
      ref_store[queue.address[0]] := !ref_store[queue.address[0]];
      for i: 0 .. REF_QUEUE - 1 do
        if i + 1 < queue.count then
          queue.address[i] := queue.address[i + 1];
        else
          undefine queue.address[i];
        end;
      end;
      queue.count := queue.count - 1;
    end;
    if push > 0 then
      if queue.count = REF_QUEUE then
        cover "reference queue overflow" true;
        queue.overflow := true;
      else
        queue.address[queue.count] := push - 1;
        queue.count := queue.count + 1;
      end;
    end;

    -- sample writer input side
    if front = 1 then
      if !writer.half then
        writer.half := true;
      else
        assert "writer buffer overflow" writer.count < WRITER_BUFFER;
        writer.buffer[writer.count].row := writer.row;
        writer.buffer[writer.count].word := writer.word;
        writer.count := writer.count + 1;
        if writer.word = WORDS - 1 then
          undefine writer.word;
          undefine writer.half;
          if writer.row = ROWS - 1 then
            writer.mode := W_IDLE;
            undefine writer.row;
          else
            writer.mode := W_GAP;
          end;
        else
          writer.word := writer.word + 1;
          writer.half := false;
        end;
      end;
    elsif front = 2 then
      if writer.mode = W_IDLE then
        next_row := 0;
      else
        next_row := writer.row + 1;
      end;
      if writer.mode = W_IDLE & busy_seen then
        cover "patch dropped, engine busy" true;
      elsif !(reader_idle_seen | rows_read_seen > next_row) then
        cover "patch dropped, row unread" true;
        if writer.mode = W_GAP then
          writer.abort := true;
          if FLUSH_ON_DROP then
            writer.count := 0;
            undefine writer.buffer;
          end;
        end;
        writer.mode := W_IDLE;
        undefine writer.row;
      else
        if writer.mode = W_IDLE then
          writer.patch := 1 - writer.patch;
        end;
        writer.mode := W_ROW;
        writer.row := next_row;
        writer.word := 0;
        writer.half := true;
        owner[next_row] := writer.patch;
      end;
    end;

    -- all three requesters at once need a third row
    cover "writer and engine active, and the reader too from three rows"
      writer.count > 0 & range_work() & (reader.reading | ROWS = 2);
  end;
end;

liveness "every patch and pass completes" engine.mode = E_IDLE & engine.rows_written = 0 & pipe_empty();
liveness "every readout completes" !reader.reading & reader.held = 0;
liveness "every reference write lands" queue.count = 0;
