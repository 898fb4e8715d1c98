-- ==============================================================================
-- dispatch_pipeline.m : dispatch and release pipelines, cycle by cycle
-- ==============================================================================

const
  ENGINES      : 2;
  BUFFERS      : 2;
  TAGS         : 3;
  GENERATIONS  : 2;
  BEATS        : 2;
  RESULT_WORDS : 2;
  FIFO_DEPTH   : 3;
  READ_STAGES  : 2;
  LANE_MAX     : 2;

  -- 1 counts the spend and tag return of this cycle's beat in the next llr_ready
  READY_BYPASS : 1;
  -- 1 queues credit pulses that fall in one cycle
  CREDIT_QUEUE : 1;

type
  Engine     : 0 .. ENGINES - 1;
  Buffer     : 0 .. BUFFERS - 1;
  Tag        : 0 .. TAGS - 1;
  Generation : 0 .. GENERATIONS - 1;
  Beat       : 0 .. BEATS - 1;
  ResultWord : 0 .. RESULT_WORDS - 1;
  Credits    : 0 .. BUFFERS;
  TagCount   : 0 .. TAGS;
  FifoCount  : 0 .. FIFO_DEPTH;
  Stage      : 0 .. LANE_MAX - 1;
  ReadStage  : 0 .. READ_STAGES - 1;
  Bit        : 0 .. 1;

  Kind : enum { FIRST, FINAL, ABORT };

  StreamWord : record
    valid : boolean;
    kind  : Kind;
    opens : boolean;
    tag   : Tag;
    gen   : Generation;
  end;

  BurstWord : record
    valid : boolean;
    tag   : Tag;
    gen   : Generation;
    index : ResultWord;
  end;

  BufferState : enum { FREE, LOADING, FULL, DECODING };

  IntrinsicBuffer : record
    state : BufferState;
    tag   : Tag;
    gen   : Generation;
  end;

  EngineState : record
    buffers       : array [Buffer] of IntrinsicBuffer;
    write_buffer  : Buffer;
    decode_buffer : Buffer;
    result_valid  : boolean;
    result_tag    : Tag;
    result_gen    : Generation;
    out_req       : boolean;
    burst_started : boolean;
    burst_index   : ResultWord;
    credits_due   : Credits;
  end;

  Lane : record
    stream : array [Stage] of StreamWord;
    credit : array [Stage] of boolean;
    req    : array [Stage] of boolean;
    grant  : array [Stage] of boolean;
    burst  : array [Stage] of BurstWord;
  end;

  Slot : record
    full    : boolean;
    written : 0 .. RESULT_WORDS;
    gen     : Generation;
  end;

  SlotOwner : enum { UNUSED, ASSIGNED };

  State : record
    -- LLR port and dispatcher
    llr_ready      : boolean;
    in_codeword    : boolean;
    beat           : Beat;
    current_engine : Engine;
    current_tag    : Tag;
    credits        : array [Engine] of Credits;
    next_tag       : Tag;
    tags_used      : TagCount;
    generation     : array [Tag] of Generation;

    engines : array [Engine] of EngineState;
    lanes   : array [Engine] of Lane;

    -- reorder buffer and decoded port
    burst_busy   : boolean;
    slots        : array [Tag] of Slot;
    release_tag  : Tag;
    read_index   : ResultWord;
    reads        : array [ReadStage] of BurstWord;
    fifo_count   : FifoCount;
    expected_tag : Tag;
    expected_word: ResultWord;

    -- ghost state for the checks
    owner     : array [Tag] of SlotOwner;
    owner_gen : array [Tag] of Generation;
  end;

var
  s : State;

-- ------------------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------------------

-- Engine 0 is the far engine, across the notch.
function lane_stages(engine : Engine) : 1 .. LANE_MAX;
begin
  return (engine = 0) ? LANE_MAX : 1;
end;

function last_stage(engine : Engine) : Stage;
begin
  return lane_stages(engine) - 1;
end;

function choose_engine(credits : array [Engine] of Credits) : Engine;
begin
  for e : Engine do
    if credits[e] = BUFFERS then
      return e;
    end;
  end;
  for e : Engine do
    if credits[e] > 0 then
      return e;
    end;
  end;
  error "codeword started without a credit";
end;

function credit_free(credits : array [Engine] of Credits) : boolean;
begin
  return exists e : Engine do credits[e] > 0 end;
end;

procedure clear_stream_word(var word : StreamWord);
begin
  undefine word;
  word.valid := false;
end;

procedure clear_burst_word(var word : BurstWord);
begin
  undefine word;
  word.valid := false;
end;

-- ------------------------------------------------------------------------------
-- One core clock cycle
-- ------------------------------------------------------------------------------

ruleset llr_valid : Bit; llr_last : Bit; dec_ready : Bit; stop_0 : Bit; stop_1 : Bit do
  rule "clock"
    true
  ==>
  var
    now          : State;
    accepted     : boolean;
    starts       : boolean;
    ends         : boolean;
    frame_error  : boolean;
    target       : Engine;
    spend        : array [Engine] of 0 .. 1;
    returned     : array [Engine] of 0 .. 1;
    tag_returned : 0 .. 1;
    tag_released : 0 .. 1;
    tag_taken    : 0 .. 1;
    dispatch     : StreamWord;
    word         : StreamWord;
    events       : 0 .. 2;
    pulse        : boolean;
    stop         : boolean;
    arriving     : BurstWord;
    arrivals     : 0 .. ENGINES;
    written      : boolean;
    in_flight    : 0 .. READ_STAGES;
    granted      : boolean;
    read         : BurstWord;
  begin
    now := s;

    -- LLR port
    accepted := now.llr_ready & llr_valid = 1;
    starts := accepted & !now.in_codeword;
    ends := accepted & (llr_last = 1 | (now.in_codeword ? now.beat : 0) = BEATS - 1);
    frame_error := ends & ((llr_last = 1) != ((now.in_codeword ? now.beat : 0) = BEATS - 1));
    for e : Engine do
      spend[e] := 0;
    end;
    tag_taken := 0;
    tag_returned := 0;
    clear_stream_word(dispatch);

    if starts then
      assert now.tags_used < TAGS "beat accepted with no free tag";
      assert credit_free(now.credits) "beat accepted with no free buffer";
      s.current_engine := choose_engine(now.credits);
      s.current_tag := now.next_tag;
      spend[s.current_engine] := 1;
      tag_taken := 1;
      assert now.owner[now.next_tag] = UNUSED "tag allocated while its slot is in use";
      s.owner[now.next_tag] := ASSIGNED;
      s.owner_gen[now.next_tag] := now.generation[now.next_tag];
      dispatch.valid := true;
      dispatch.kind  := FIRST;
      dispatch.opens := true;
      dispatch.tag   := now.next_tag;
      dispatch.gen   := now.generation[now.next_tag];
    end;

    if starts | ends then
      target := s.current_engine;
    end;

    if ends then
      dispatch.valid := true;
      dispatch.opens := starts;
      dispatch.tag   := s.current_tag;
      dispatch.gen   := now.generation[s.current_tag];
      if frame_error then
        dispatch.kind := ABORT;
        tag_returned := 1;
        s.owner[s.current_tag] := UNUSED;
        undefine s.owner_gen[s.current_tag];
      else
        dispatch.kind := FINAL;
        s.generation[s.current_tag] := (now.generation[s.current_tag] + 1) % GENERATIONS;
        s.next_tag := (now.next_tag + 1) % TAGS;
      end;
      s.in_codeword := false;
      undefine s.beat;
      undefine s.current_engine;
      undefine s.current_tag;
    elsif starts then
      s.in_codeword := true;
      s.beat := 1;
    elsif accepted then
      s.beat := now.beat + 1;
    end;

    -- Lanes: stream toward the engines
    for e : Engine do
      for i : Stage do
        if i > 0 & i < lane_stages(e) then
          s.lanes[e].stream[i] := now.lanes[e].stream[i - 1];
        end;
      end;
      if dispatch.valid & target = e then
        s.lanes[e].stream[0] := dispatch;
      else
        clear_stream_word(s.lanes[e].stream[0]);
      end;
    end;

    -- Engines
    for e : Engine do
      alias engine : s.engines[e]; before : now.engines[e] do
        events := 0;

        -- intrinsic stream
        word := now.lanes[e].stream[last_stage(e)];
        if word.valid then
          alias b : engine.buffers[before.write_buffer] do
            switch word.kind
            case FIRST:
              assert b.state = FREE "stream into a buffer in use";
              b.state := LOADING;
              b.tag := word.tag;
              b.gen := word.gen;
            case FINAL:
              assert b.state = LOADING & b.tag = word.tag "in_last without its stream";
              b.state := FULL;
              engine.write_buffer := (before.write_buffer + 1) % BUFFERS;
            case ABORT:
              assert b.state = FREE | (b.state = LOADING & b.tag = word.tag) "in_abort into a buffer in use";
              b.state := FREE;
              undefine b.tag;
              undefine b.gen;
              events := events + 1;
            end;
          end;
        end;

        -- decoding
        stop := (e = 0) ? stop_0 = 1 : stop_1 = 1;
        alias b : engine.buffers[before.decode_buffer] do
          if before.buffers[before.decode_buffer].state = FULL then
            b.state := DECODING;
          elsif before.buffers[before.decode_buffer].state = DECODING & stop & !before.result_valid then
            engine.result_valid := true;
            engine.result_tag := b.tag;
            engine.result_gen := b.gen;
            engine.out_req := true;
            b.state := FREE;
            undefine b.tag;
            undefine b.gen;
            engine.decode_buffer := (before.decode_buffer + 1) % BUFFERS;
            events := events + 1;
          end;
        end;

        -- credit pulse
        if CREDIT_QUEUE = 1 then
          pulse := before.credits_due > 0 | events > 0;
          engine.credits_due := before.credits_due + events - (pulse ? 1 : 0);
        else
          assert events < 2 "two buffers released in one cycle";
          pulse := events > 0;
        end;
        for i : Stage do
          if i > 0 & i < lane_stages(e) then
            s.lanes[e].credit[i] := now.lanes[e].credit[i - 1];
          end;
        end;
        s.lanes[e].credit[0] := pulse;

        -- result burst, one cycle after the grant
        clear_burst_word(s.lanes[e].burst[0]);
        if now.lanes[e].grant[last_stage(e)] then
          assert before.out_req & before.result_valid & !before.burst_started "out_grant without a request";
          engine.out_req := false;
          engine.burst_started := true;
          engine.burst_index := 0;
        elsif before.burst_started then
          s.lanes[e].burst[0].valid := true;
          s.lanes[e].burst[0].tag   := before.result_tag;
          s.lanes[e].burst[0].gen   := before.result_gen;
          s.lanes[e].burst[0].index := before.burst_index;
          if before.burst_index = RESULT_WORDS - 1 then
            engine.burst_started := false;
            undefine engine.burst_index;
            engine.result_valid := false;
            undefine engine.result_tag;
            undefine engine.result_gen;
          else
            engine.burst_index := before.burst_index + 1;
          end;
        end;
        for i : Stage do
          if i > 0 & i < lane_stages(e) then
            s.lanes[e].burst[i] := now.lanes[e].burst[i - 1];
            s.lanes[e].req[i] := now.lanes[e].req[i - 1];
          end;
        end;
        s.lanes[e].req[0] := engine.out_req;
      end;
    end;

    -- Reorder buffer: burst writes
    arrivals := 0;
    written := false;
    for e : Engine do
      arriving := now.lanes[e].burst[last_stage(e)];
      if arriving.valid then
        arrivals := arrivals + 1;
        written := true;
        assert now.owner[arriving.tag] = ASSIGNED & now.owner_gen[arriving.tag] = arriving.gen "result of another codeword";
        assert !now.slots[arriving.tag].full & now.slots[arriving.tag].written = arriving.index "slot written twice";
        s.slots[arriving.tag].written := arriving.index + 1;
        if arriving.index = RESULT_WORDS - 1 then
          s.slots[arriving.tag].full := true;
          s.slots[arriving.tag].gen := arriving.gen;
          s.burst_busy := false;
        end;
      end;
    end;
    assert arrivals < 2 "two bursts meet at the reorder buffer";

    -- Reorder buffer: grant, lowest engine first
    granted := false;
    for e : Engine do
      s.lanes[e].grant[0] := false;
      if !now.burst_busy & !granted & now.lanes[e].req[last_stage(e)] then
        s.lanes[e].grant[0] := true;
        s.burst_busy := true;
        granted := true;
      end;
      for i : Stage do
        if i > 0 & i < lane_stages(e) then
          s.lanes[e].grant[i] := now.lanes[e].grant[i - 1];
        end;
      end;
    end;

    -- Reorder buffer: release reads against FIFO credits, reads in flight counted
    in_flight := 0;
    for i : ReadStage do
      if now.reads[i].valid then
        in_flight := in_flight + 1;
      end;
    end;
    for i : ReadStage do
      if i > 0 then
        s.reads[i] := now.reads[i - 1];
      end;
    end;
    clear_burst_word(s.reads[0]);
    tag_released := 0;
    if now.slots[now.release_tag].full & !written & now.fifo_count + in_flight < FIFO_DEPTH then
      s.reads[0].valid := true;
      s.reads[0].tag   := now.release_tag;
      s.reads[0].gen   := now.slots[now.release_tag].gen;
      s.reads[0].index := now.read_index;
      if now.read_index = RESULT_WORDS - 1 then
        s.slots[now.release_tag].full := false;
        s.slots[now.release_tag].written := 0;
        undefine s.slots[now.release_tag].gen;
        s.owner[now.release_tag] := UNUSED;
        undefine s.owner_gen[now.release_tag];
        s.release_tag := (now.release_tag + 1) % TAGS;
        s.read_index := 0;
        tag_released := 1;
      else
        s.read_index := now.read_index + 1;
      end;
    end;

    -- Decoded port FIFO
    read := now.reads[READ_STAGES - 1];
    if read.valid then
      assert read.tag = now.expected_tag & read.index = now.expected_word "decoded word out of order";
      if read.index = RESULT_WORDS - 1 then
        s.expected_tag := (now.expected_tag + 1) % TAGS;
        s.expected_word := 0;
      else
        s.expected_word := read.index + 1;
      end;
    end;
    assert now.fifo_count + (read.valid ? 1 : 0) - ((dec_ready = 1 & now.fifo_count > 0) ? 1 : 0) <= FIFO_DEPTH "decoded port FIFO overflow";
    s.fifo_count := now.fifo_count + (read.valid ? 1 : 0) - ((dec_ready = 1 & now.fifo_count > 0) ? 1 : 0);

    -- Dispatcher counts
    for e : Engine do
      returned[e] := now.lanes[e].credit[last_stage(e)] ? 1 : 0;
      assert now.credits[e] - spend[e] + returned[e] <= BUFFERS "credit count above two";
      s.credits[e] := now.credits[e] - spend[e] + returned[e];
    end;
    s.tags_used := now.tags_used + tag_taken - tag_returned - tag_released;

    -- llr_ready for the next cycle
    if s.in_codeword then
      s.llr_ready := true;
    elsif READY_BYPASS = 1 then
      s.llr_ready := s.tags_used < TAGS & credit_free(s.credits);
    else
      s.llr_ready := now.tags_used - tag_released < TAGS & credit_free(now.credits);
    end;
  end;
end;

-- ------------------------------------------------------------------------------
-- Reset state
-- ------------------------------------------------------------------------------

startstate
begin
  undefine s;
  s.llr_ready := false;
  s.in_codeword := false;
  for e : Engine do
    s.credits[e] := BUFFERS;
  end;
  s.next_tag := 0;
  s.tags_used := 0;
  for t : Tag do
    s.generation[t] := 0;
    s.slots[t].full := false;
    s.slots[t].written := 0;
    s.owner[t] := UNUSED;
  end;

  for e : Engine do
    for b : Buffer do
      s.engines[e].buffers[b].state := FREE;
    end;
    s.engines[e].write_buffer := 0;
    s.engines[e].decode_buffer := 0;
    s.engines[e].result_valid := false;
    s.engines[e].out_req := false;
    s.engines[e].burst_started := false;
    s.engines[e].credits_due := 0;
    for i : Stage do
      if i < lane_stages(e) then
        clear_stream_word(s.lanes[e].stream[i]);
        s.lanes[e].credit[i] := false;
        s.lanes[e].req[i] := false;
        s.lanes[e].grant[i] := false;
        clear_burst_word(s.lanes[e].burst[i]);
      end;
    end;
  end;

  s.burst_busy := false;
  s.release_tag := 0;
  s.read_index := 0;
  for i : ReadStage do
    clear_burst_word(s.reads[i]);
  end;
  s.fifo_count := 0;
  s.expected_tag := 0;
  s.expected_word := 0;
end;

-- ------------------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------------------

function credits_held(e : Engine) : 0 .. 8;
var
  count : 0 .. 8;
begin
  count := s.credits[e] + s.engines[e].credits_due;
  for b : Buffer do
    if s.engines[e].buffers[b].state != FREE then
      count := count + 1;
    end;
  end;
  for i : Stage do
    if i < lane_stages(e) then
      if s.lanes[e].credit[i] then
        count := count + 1;
      end;
      if s.lanes[e].stream[i].valid then
        if s.lanes[e].stream[i].opens then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

invariant "credits are conserved"
  forall e : Engine do credits_held(e) = BUFFERS end;

-- Tags are allocated and released in one rotation, which gives arrival order.
invariant "tags in use form one window from the release tag"
  (s.release_tag + s.tags_used - (s.in_codeword ? 1 : 0)) % TAGS = s.next_tag
  & forall t : Tag do
      (s.owner[t] != UNUSED) = ((t + TAGS - s.release_tag) % TAGS < s.tags_used)
    end;

liveness "a decoded word can always be delivered"
  s.fifo_count > 0;
