-- ==============================================================================
-- dispatch_messages.m : dispatch credits, tags and release, message level
-- ==============================================================================

const
  ENGINES     : 2;
  BUFFERS     : 2;
  TAGS        : 3;
  GENERATIONS : 2;
  QUEUE_MAX   : 4;

type
  Engine     : 0 .. ENGINES - 1;
  Buffer     : 0 .. BUFFERS - 1;
  Tag        : 0 .. TAGS - 1;
  Generation : 0 .. GENERATIONS - 1;
  Credits    : 0 .. BUFFERS;
  TagCount   : 0 .. TAGS;
  QueueSize  : 0 .. QUEUE_MAX;

  Kind : enum { FIRST, FINAL, ABORT };

  Word : record
    kind  : Kind;
    opens : boolean;
    tag   : Tag;
    id    : Generation;
  end;

  BufferState : enum { FREE, LOADING, FULL, DECODING };

  IntrinsicBuffer : record
    state : BufferState;
    tag   : Tag;
    id    : Generation;
  end;

  Result : record
    valid : boolean;
    tag   : Tag;
    id    : Generation;
  end;

  EngineState : record
    buffers      : array [Buffer] of IntrinsicBuffer;
    write_buffer : Buffer;
    decode_buffer: Buffer;
    result       : Result;
    out_req      : boolean;
    stream       : array [0 .. QUEUE_MAX - 1] of Word;
    stream_size  : QueueSize;
    credit_pulses: Credits;
    grant        : boolean;
  end;

  Burst : record
    valid  : boolean;
    engine : Engine;
    tag    : Tag;
    id     : Generation;
  end;

  SlotOwner : enum { UNUSED, ASSIGNED, WRITTEN };

  Slot : record
    full : boolean;
    id   : Generation;
  end;

var
  -- dispatcher
  streaming     : boolean;
  current_engine: Engine;
  current_tag   : Tag;
  current_id    : Generation;
  credits       : array [Engine] of Credits;
  next_tag      : Tag;
  tags_used     : TagCount;
  generation    : array [Tag] of Generation;

  -- engines
  engines : array [Engine] of EngineState;

  -- reorder buffer
  burst        : Burst;
  burst_busy   : boolean;
  slots        : array [Tag] of Slot;
  release_tag  : Tag;
  fifo_full    : boolean;

  -- ghost state for the checks
  owner        : array [Tag] of SlotOwner;
  owner_id     : array [Tag] of Generation;

-- ------------------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------------------

procedure push_word(engine : Engine; kind : Kind; opens : boolean; tag : Tag; id : Generation);
begin
  alias e : engines[engine] do
    assert e.stream_size < QUEUE_MAX "stream queue overflow";
    e.stream[e.stream_size].kind  := kind;
    e.stream[e.stream_size].opens := opens;
    e.stream[e.stream_size].tag  := tag;
    e.stream[e.stream_size].id   := id;
    e.stream_size := e.stream_size + 1;
  end;
end;

procedure pop_word(engine : Engine);
begin
  alias e : engines[engine] do
    for i : 0 .. QUEUE_MAX - 2 do
      e.stream[i] := e.stream[i + 1];
    end;
    undefine e.stream[QUEUE_MAX - 1];
    e.stream_size := e.stream_size - 1;
  end;
end;

procedure free_buffer(engine : Engine; buffer : Buffer);
begin
  engines[engine].buffers[buffer].state := FREE;
  undefine engines[engine].buffers[buffer].tag;
  undefine engines[engine].buffers[buffer].id;
end;

procedure pulse_credit(engine : Engine);
begin
  assert engines[engine].credit_pulses < BUFFERS "credit pulse without a buffer";
  engines[engine].credit_pulses := engines[engine].credit_pulses + 1;
end;

-- Idle engine first, lowest number first, else the lowest with one credit.
function choose_engine() : Engine;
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
  error "no engine has a credit";
end;

function any_credit() : boolean;
begin
  return exists e : Engine do credits[e] > 0 end;
end;

-- ------------------------------------------------------------------------------
-- Dispatcher
-- ------------------------------------------------------------------------------

rule "codeword starts"
  !streaming & tags_used < TAGS & any_credit()
==>
begin
  current_engine := choose_engine();
  credits[current_engine] := credits[current_engine] - 1;

  assert owner[next_tag] = UNUSED "tag allocated while its slot is in use";
  current_tag := next_tag;
  current_id  := generation[next_tag];
  owner[next_tag]    := ASSIGNED;
  owner_id[next_tag] := current_id;
  tags_used := tags_used + 1;

  push_word(current_engine, FIRST, true, current_tag, current_id);
  streaming := true;
end;

-- A frame error found before the first word is sent leaves a stream of one word.
rule "codeword starts and fails at once"
  !streaming & tags_used < TAGS & any_credit()
==>
begin
  current_engine := choose_engine();
  credits[current_engine] := credits[current_engine] - 1;
  assert owner[next_tag] = UNUSED "tag allocated while its slot is in use";
  push_word(current_engine, ABORT, true, next_tag, generation[next_tag]);
  undefine current_engine;
end;

rule "codeword complete"
  streaming
==>
begin
  push_word(current_engine, FINAL, false, current_tag, current_id);
  generation[current_tag] := (generation[current_tag] + 1) % GENERATIONS;
  next_tag := (next_tag + 1) % TAGS;
  streaming := false;
  undefine current_engine;
  undefine current_tag;
  undefine current_id;
end;

rule "frame error"
  streaming
==>
begin
  push_word(current_engine, ABORT, false, current_tag, current_id);
  owner[current_tag] := UNUSED;
  undefine owner_id[current_tag];
  tags_used := tags_used - 1;
  streaming := false;
  undefine current_engine;
  undefine current_tag;
  undefine current_id;
end;

ruleset engine : Engine do
  rule "credit pulse arrives"
    engines[engine].credit_pulses > 0
  ==>
  begin
    assert credits[engine] < BUFFERS "credit count above two";
    credits[engine] := credits[engine] + 1;
    engines[engine].credit_pulses := engines[engine].credit_pulses - 1;
  end;
end;

-- ------------------------------------------------------------------------------
-- Engines
-- ------------------------------------------------------------------------------

ruleset engine : Engine do
  rule "intrinsic word arrives"
    engines[engine].stream_size > 0
  ==>
  var
    word : Word;
  begin
    word := engines[engine].stream[0];
    pop_word(engine);
    alias e : engines[engine]; b : engines[engine].buffers[engines[engine].write_buffer] do
      switch word.kind
      case FIRST:
        assert b.state = FREE "stream into a buffer in use";
        b.state := LOADING;
        b.tag   := word.tag;
        b.id    := word.id;
      case FINAL:
        assert b.state = LOADING "in_last without a stream";
        assert b.tag = word.tag & b.id = word.id "in_last of another stream";
        b.state := FULL;
        e.write_buffer := (e.write_buffer + 1) % BUFFERS;
      case ABORT:
        if b.state = LOADING then
          assert b.tag = word.tag "in_abort of another stream";
        else
          assert b.state = FREE "in_abort into a buffer in use";
        end;
        free_buffer(engine, e.write_buffer);
        pulse_credit(engine);
      end;
    end;
  end;

  rule "decoding starts"
    engines[engine].buffers[engines[engine].decode_buffer].state = FULL
  ==>
  begin
    engines[engine].buffers[engines[engine].decode_buffer].state := DECODING;
  end;

  rule "decoding stops"
    engines[engine].buffers[engines[engine].decode_buffer].state = DECODING
    & !engines[engine].result.valid
  ==>
  begin
    alias e : engines[engine]; b : engines[engine].buffers[engines[engine].decode_buffer] do
      e.result.valid := true;
      e.result.tag   := b.tag;
      e.result.id    := b.id;
      e.out_req      := true;
      free_buffer(engine, e.decode_buffer);
      pulse_credit(engine);
      e.decode_buffer := (e.decode_buffer + 1) % BUFFERS;
    end;
  end;

  rule "grant arrives"
    engines[engine].grant
  ==>
  begin
    alias e : engines[engine] do
      assert e.out_req & e.result.valid "out_grant without a result";
      assert !burst.valid "second burst in flight";
      e.grant   := false;
      e.out_req := false;
      burst.valid  := true;
      burst.engine := engine;
      burst.tag    := e.result.tag;
      burst.id     := e.result.id;
      e.result.valid := false;
      undefine e.result.tag;
      undefine e.result.id;
    end;
  end;
end;

-- ------------------------------------------------------------------------------
-- Reorder buffer
-- ------------------------------------------------------------------------------

ruleset engine : Engine do
  rule "grant given"
    !burst_busy
    & engines[engine].out_req & !engines[engine].grant
    & forall lower : Engine do lower < engine -> !engines[lower].out_req end
  ==>
  begin
    engines[engine].grant := true;
    burst_busy := true;
  end;
end;

rule "burst arrives"
  burst.valid
==>
begin
  assert owner[burst.tag] = ASSIGNED "result for a tag not in use";
  assert owner_id[burst.tag] = burst.id "result of another codeword";
  assert !slots[burst.tag].full "slot written twice";
  slots[burst.tag].full := true;
  slots[burst.tag].id   := burst.id;
  owner[burst.tag]      := WRITTEN;
  burst_busy := false;
  undefine burst;
  burst.valid := false;
end;

rule "slot released"
  slots[release_tag].full & !fifo_full
==>
begin
  assert slots[release_tag].id = owner_id[release_tag] "release of a stale result";
  slots[release_tag].full := false;
  undefine slots[release_tag].id;
  owner[release_tag] := UNUSED;
  undefine owner_id[release_tag];
  tags_used := tags_used - 1;
  release_tag := (release_tag + 1) % TAGS;
  fifo_full := true;
end;

rule "decoded port takes a codeword"
  fifo_full
==>
begin
  fifo_full := false;
end;

-- ------------------------------------------------------------------------------
-- Reset state
-- ------------------------------------------------------------------------------

startstate
begin
  undefine current_engine;
  undefine current_tag;
  undefine current_id;
  streaming := false;
  for e : Engine do
    credits[e] := BUFFERS;
  end;
  next_tag  := 0;
  tags_used := 0;
  for t : Tag do
    generation[t] := 0;
  end;

  for e : Engine do
    for b : Buffer do
      free_buffer(e, b);
    end;
    engines[e].write_buffer  := 0;
    engines[e].decode_buffer := 0;
    engines[e].result.valid  := false;
    undefine engines[e].result.tag;
    undefine engines[e].result.id;
    engines[e].out_req := false;
    undefine engines[e].stream;
    engines[e].stream_size   := 0;
    engines[e].credit_pulses := 0;
    engines[e].grant         := false;
  end;

  undefine burst;
  burst.valid := false;
  burst_busy  := false;
  for t : Tag do
    slots[t].full := false;
    undefine slots[t].id;
    owner[t] := UNUSED;
    undefine owner_id[t];
  end;
  release_tag := 0;
  fifo_full   := false;
end;

-- ------------------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------------------

function buffers_held(engine : Engine) : 0 .. BUFFERS;
var
  count : 0 .. BUFFERS;
begin
  count := 0;
  for b : Buffer do
    if engines[engine].buffers[b].state != FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function streams_queued(engine : Engine) : 0 .. QUEUE_MAX + 1;
var
  count : 0 .. QUEUE_MAX + 1;
begin
  count := 0;
  for i : 0 .. QUEUE_MAX - 1 do
    if i < engines[engine].stream_size then
      if engines[engine].stream[i].opens then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function tags_owned() : TagCount;
var
  count : TagCount;
begin
  count := 0;
  for t : Tag do
    if owner[t] != UNUSED then
      count := count + 1;
    end;
  end;
  return count;
end;

-- A stream holds its credit without a buffer until its first word reaches the engine.
invariant "credits are conserved"
  forall e : Engine do
    credits[e] + engines[e].credit_pulses + buffers_held(e) + streams_queued(e) = BUFFERS
  end;

invariant "tag count matches the slots in use"
  tags_used = tags_owned();

-- Tags are allocated and released in one rotation, which gives arrival order.
invariant "tags in use form one window from the release tag"
  (release_tag + tags_used - (streaming ? 1 : 0)) % TAGS = next_tag
  & forall t : Tag do
      (owner[t] != UNUSED) = ((t + TAGS - release_tag) % TAGS < tags_used)
    end;

liveness "a codeword can always be released"
  fifo_full;
