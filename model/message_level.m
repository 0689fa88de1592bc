-- Huaraz-SCH scheduler, message level, one channel

const
  ADDRESSES: 2;
  HOST_TAGS: 2;
  HOST_REQUESTS: 3;
  KERNEL_REQUESTS: 2;
  QUEUE_DEPTH: 2;
  TABLE_INDICES: 2;
  OUTPUT_DEPTH: 2;
  TOKENS: 1;
  HCLK_RESETS: 2;

  -- the self-test sets BROKEN to one of these, the design is 0
  BROKEN: 0;
  BROKEN_FROZEN_READY: 1;
  BROKEN_SLEEP_WITH_COMMAND: 2;
  BROKEN_HELD_RESPONSE: 3;
  BROKEN_LATE_MASK: 4;
  BROKEN_ONE_BIT_EPOCH: 5;

type
  source_t: enum { host, kernel };
  address_t: scalarset(ADDRESSES);
  tag_t: scalarset(HOST_TAGS);
  index_t: 0..TABLE_INDICES-1;
  stamp_t: 0..HOST_REQUESTS-1;
  kernel_id_t: 0..KERNEL_REQUESTS-1;
  slot_t: 0..2*QUEUE_DEPTH-1;
  slot_count_t: 0..2*QUEUE_DEPTH;
  output_slot_t: 0..OUTPUT_DEPTH-1;
  hrst_phase_t: enum { running, asserted, synced };

  -- index is used by host commands only, stamp is the arrival order within
  -- the source (the request id for the kernel)
  command_t: record
    source: source_t;
    address: address_t;
    write: boolean;
    index: index_t;
    stamp: stamp_t;
  end;

  -- forgotten is a ghost bit, set when the host no longer waits for the request
  ingress_t: record
    valid: boolean;
    address: address_t;
    write: boolean;
    tag: tag_t;
    stamp: stamp_t;
    forgotten: boolean;
  end;

  -- epoch is used by the one-bit epoch variant only
  table_entry_t: record
    valid: boolean;
    stale: boolean;
    epoch: boolean;
    tag: tag_t;
    write: boolean;
    forgotten: boolean;
  end;

  response_t: record
    valid: boolean;
    stale: boolean;
    tag: tag_t;
    write: boolean;
    forgotten: boolean;
  end;

var
  -- host and engine
  host_waiting: array [tag_t] of boolean;
  host_wants_write: array [tag_t] of boolean;
  host_left: 0..HOST_REQUESTS;
  kernel_left: 0..KERNEL_REQUESTS;
  kernel_outstanding: array [kernel_id_t] of boolean;
  engine_valid: boolean;
  engine_command: command_t;

  -- ingress and queues
  ingress: ingress_t;
  queue: array [slot_t] of command_t;
  queue_count: slot_count_t;
  open_row_valid: boolean;
  open_row: address_t;
  tokens: 0..TOKENS;
  mask_open: boolean;
  clock_on: boolean;

  -- command port and completions
  output: array [output_slot_t] of command_t;
  output_count: 0..OUTPUT_DEPTH;
  controller_busy: boolean;
  controller: command_t;
  table: array [index_t] of table_entry_t;
  response: response_t;
  egress: response_t;

  -- resets
  hrst_phase: hrst_phase_t;
  hrst_left: 0..HCLK_RESETS;
  epoch: boolean;
  mrst_left: boolean;

-- helpers

procedure clear_ingress();
begin
  undefine ingress;
  ingress.valid := false;
end;

procedure clear_table(i: index_t);
begin
  undefine table[i];
  table[i].valid := false;
end;

procedure clear_response();
begin
  undefine response;
  response.valid := false;
end;

procedure clear_egress();
begin
  undefine egress;
  egress.valid := false;
end;

procedure clear_controller();
begin
  undefine controller;
  controller_busy := false;
end;

procedure clear_engine();
begin
  undefine engine_command;
  engine_valid := false;
end;

procedure remove_entry(g: slot_t);
begin
  for i: slot_t do
    if i >= g & i < queue_count - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

procedure append_entry(c: command_t);
begin
  queue[queue_count] := c;
  queue_count := queue_count + 1;
end;

function source_count(s: source_t): slot_count_t;
var n: slot_count_t;
begin
  n := 0;
  for i: slot_t do
    if i < queue_count then
      if queue[i].source = s then n := n + 1; end;
    end;
  end;
  return n;
end;

function free_index(): 0..TABLE_INDICES;
begin
  for i: index_t do
    if !table[i].valid then return i; end;
  end;
  return TABLE_INDICES;
end;

-- arbitration

-- the message level has one bank, so the same bank and row means the same address
function eligible(i: slot_t): boolean;
begin
  if i >= queue_count then return false; end;
  if queue[i].source = kernel & !mask_open then return false; end;
  for j: slot_t do
    if j < i then
      if queue[j].source = queue[i].source & queue[j].address = queue[i].address then
        return false;
      end;
    end;
  end;
  return true;
end;

function choose(): slot_count_t;
begin
  for i: slot_t do
    if eligible(i) & open_row_valid then
      if open_row = queue[i].address then return i; end;
    end;
  end;
  for i: slot_t do
    if eligible(i) then return i; end;
  end;
  return 2*QUEUE_DEPTH;
end;

function pending_work(): boolean;
begin
  return queue_count > 0 | (output_count > 0 & BROKEN != BROKEN_SLEEP_WITH_COMMAND);
end;

function incoming(): boolean;
begin
  return ingress.valid | engine_valid;
end;

-- ghost counts

function index_holders(i: index_t): 0..2*QUEUE_DEPTH+OUTPUT_DEPTH+1;
var n: 0..2*QUEUE_DEPTH+OUTPUT_DEPTH+1;
begin
  n := 0;
  for j: slot_t do
    if j < queue_count then
      if queue[j].source = host & queue[j].index = i then n := n + 1; end;
    end;
  end;
  for j: output_slot_t do
    if j < output_count then
      if output[j].source = host & output[j].index = i then n := n + 1; end;
    end;
  end;
  if controller_busy then
    if controller.source = host & controller.index = i then n := n + 1; end;
  end;
  return n;
end;

function tag_holders(t: tag_t): 0..TABLE_INDICES+3;
var n: 0..TABLE_INDICES+3;
begin
  n := 0;
  if ingress.valid then
    if !ingress.forgotten & ingress.tag = t then n := n + 1; end;
  end;
  for i: index_t do
    if table[i].valid then
      if !table[i].forgotten & table[i].tag = t then n := n + 1; end;
    end;
  end;
  if response.valid then
    if !response.forgotten & response.tag = t then n := n + 1; end;
  end;
  if egress.valid then
    if !egress.forgotten & egress.tag = t then n := n + 1; end;
  end;
  return n;
end;

function kernel_holders(k: kernel_id_t): 0..2*QUEUE_DEPTH+OUTPUT_DEPTH+2;
var n: 0..2*QUEUE_DEPTH+OUTPUT_DEPTH+2;
begin
  n := 0;
  if engine_valid then
    if engine_command.stamp = k then n := n + 1; end;
  end;
  for j: slot_t do
    if j < queue_count then
      if queue[j].source = kernel & queue[j].stamp = k then n := n + 1; end;
    end;
  end;
  for j: output_slot_t do
    if j < output_count then
      if output[j].source = kernel & output[j].stamp = k then n := n + 1; end;
    end;
  end;
  if controller_busy then
    if controller.source = kernel & controller.stamp = k then n := n + 1; end;
  end;
  return n;
end;

-- an older request of the same source and address that has not reached the
-- controller yet
function older_waiting(c: command_t): boolean;
begin
  if c.source = host & ingress.valid then
    if ingress.address = c.address & ingress.stamp < c.stamp then return true; end;
  end;
  if c.source = kernel & engine_valid then
    if engine_command.address = c.address & engine_command.stamp < c.stamp then return true; end;
  end;
  for j: slot_t do
    if j < queue_count then
      if queue[j].source = c.source & queue[j].address = c.address & queue[j].stamp < c.stamp then
        return true;
      end;
    end;
  end;
  for j: output_slot_t do
    if j > 0 & j < output_count then
      if output[j].source = c.source & output[j].address = c.address & output[j].stamp < c.stamp then
        return true;
      end;
    end;
  end;
  return false;
end;

function drained(): boolean;
begin
  return !ingress.valid & !engine_valid & queue_count = 0 & output_count = 0
       & !controller_busy & !response.valid & !egress.valid
       & (forall i: index_t do !table[i].valid end)
       & (forall t: tag_t do !host_waiting[t] end)
       & (forall k: kernel_id_t do !kernel_outstanding[k] end);
end;

-- start

startstate "reset"
begin
  for t: tag_t do
    host_waiting[t] := false;
    undefine host_wants_write[t];
  end;
  host_left := HOST_REQUESTS;
  kernel_left := KERNEL_REQUESTS;
  for k: kernel_id_t do kernel_outstanding[k] := false; end;
  clear_engine();
  clear_ingress();
  undefine queue;
  queue_count := 0;
  open_row_valid := false;
  undefine open_row;
  tokens := 0;
  mask_open := false;
  clock_on := true;
  undefine output;
  output_count := 0;
  clear_controller();
  for i: index_t do clear_table(i); end;
  clear_response();
  clear_egress();
  hrst_phase := running;
  hrst_left := HCLK_RESETS;
  if BROKEN = BROKEN_ONE_BIT_EPOCH then epoch := false; else undefine epoch; end;
  mrst_left := true;
end;

-- host requests

ruleset t: tag_t; a: address_t; w: boolean do
  rule "host sends a request"
    hrst_phase = running & host_left > 0 & !host_waiting[t] & !ingress.valid
  ==>
  begin
    ingress.valid := true;
    ingress.address := a;
    ingress.write := w;
    ingress.tag := t;
    ingress.stamp := HOST_REQUESTS - host_left;
    ingress.forgotten := false;
    host_waiting[t] := true;
    host_wants_write[t] := w;
    host_left := host_left - 1;
  end;
end;

-- The queue write is lost when the region's clock is off, which only the
-- broken ready lets happen.
rule "host request enters the host queue"
  ingress.valid & hrst_phase != synced & free_index() < TABLE_INDICES
  & source_count(host) < QUEUE_DEPTH
  & (clock_on | BROKEN = BROKEN_FROZEN_READY)
==>
var i: index_t; c: command_t;
begin
  i := free_index();
  table[i].valid := true;
  table[i].stale := false;
  table[i].tag := ingress.tag;
  table[i].write := ingress.write;
  table[i].forgotten := ingress.forgotten;
  if BROKEN = BROKEN_ONE_BIT_EPOCH then table[i].epoch := epoch; end;
  c.source := host;
  c.address := ingress.address;
  c.write := ingress.write;
  c.index := i;
  c.stamp := ingress.stamp;
  if clock_on then append_entry(c); end;
  clear_ingress();
end;

-- kernel requests

-- Kernel reads and writes behave alike here, so the type is left undefined.
ruleset a: address_t do
  rule "engine issues a request"
    kernel_left > 0 & !engine_valid
  ==>
  begin
    engine_valid := true;
    engine_command.source := kernel;
    engine_command.address := a;
    engine_command.stamp := KERNEL_REQUESTS - kernel_left;
    kernel_outstanding[KERNEL_REQUESTS - kernel_left] := true;
    kernel_left := kernel_left - 1;
  end;
end;

rule "kernel request enters the kernel queue"
  engine_valid & source_count(kernel) < QUEUE_DEPTH
  & (clock_on | BROKEN = BROKEN_FROZEN_READY)
==>
begin
  if clock_on then append_entry(engine_command); end;
  clear_engine();
end;

-- grant and tokens

rule "grant"
  clock_on & output_count < OUTPUT_DEPTH & choose() < 2*QUEUE_DEPTH
==>
var g: slot_t; c: command_t;
begin
  g := choose();
  c := queue[g];
  if c.source = kernel then
    assert tokens > 0 "kernel grant without a token";
    tokens := tokens - 1;
    if BROKEN != BROKEN_LATE_MASK then mask_open := tokens > 0; end;
  end;
  open_row_valid := true;
  open_row := c.address;
  remove_entry(g);
  output[output_count] := c;
  output_count := output_count + 1;
end;

rule "token arrives"
  tokens < TOKENS
==>
begin
  tokens := tokens + 1;
  if BROKEN != BROKEN_LATE_MASK then mask_open := true; end;
end;

rule "mask register follows the bucket"
  BROKEN = BROKEN_LATE_MASK & mask_open != (tokens > 0)
==>
begin
  mask_open := tokens > 0;
end;

-- command port and channel controller

-- With the region asleep the held command stays valid and is not popped.
rule "controller takes a command"
  output_count > 0 & !controller_busy
==>
var c: command_t;
begin
  c := output[0];
  assert !older_waiting(c) "same-source same-address order";
  controller := c;
  controller_busy := true;
  if clock_on then
    for j: output_slot_t do
      if j < OUTPUT_DEPTH - 1 then output[j] := output[j + 1]; end;
    end;
    undefine output[OUTPUT_DEPTH - 1];
    output_count := output_count - 1;
  end;
end;

rule "host completion"
  controller_busy & controller.source = host & !response.valid
==>
var i: index_t;
begin
  i := controller.index;
  assert table[i].valid "completion for a free outstanding-table index";
  response.valid := true;
  if BROKEN = BROKEN_ONE_BIT_EPOCH then
    response.stale := table[i].epoch != epoch;
  else
    response.stale := table[i].stale;
  end;
  response.tag := table[i].tag;
  response.write := table[i].write;
  response.forgotten := table[i].forgotten;
  clear_table(i);
  clear_controller();
end;

rule "kernel completion"
  controller_busy & controller.source = kernel
==>
begin
  assert kernel_outstanding[controller.stamp] "kernel completion with no request";
  kernel_outstanding[controller.stamp] := false;
  clear_controller();
end;

-- responses

rule "stale response dropped"
  response.valid & response.stale
==>
begin
  clear_response();
end;

rule "response enters egress"
  response.valid & !response.stale & !egress.valid & hrst_phase != synced
==>
begin
  egress := response;
  clear_response();
end;

rule "host takes a response"
  egress.valid & hrst_phase = running
==>
begin
  assert !egress.forgotten "a response from before the hclk reset reached the host";
  assert host_waiting[egress.tag] "response to a tag with no request";
  assert host_wants_write[egress.tag] = egress.write "response of the wrong type";
  host_waiting[egress.tag] := false;
  undefine host_wants_write[egress.tag];
  clear_egress();
end;

-- queue region clock

rule "queue region sleeps"
  clock_on & !pending_work() & !incoming()
==>
begin
  clock_on := false;
end;

rule "queue region wakes"
  !clock_on & (pending_work() | incoming())
==>
begin
  clock_on := true;
end;

-- hclk-only reset

rule "hclk reset asserted"
  hrst_left > 0 & hrst_phase = running
==>
begin
  hrst_left := hrst_left - 1;
  hrst_phase := asserted;
  for t: tag_t do
    host_waiting[t] := false;
    undefine host_wants_write[t];
  end;
  if ingress.valid then ingress.forgotten := true; end;
  for i: index_t do
    if table[i].valid then table[i].forgotten := true; end;
  end;
  if response.valid then response.forgotten := true; end;
  if egress.valid then egress.forgotten := true; end;
end;

rule "hclk reset reaches mclk"
  hrst_phase = asserted
==>
var j: slot_count_t;
begin
  clear_ingress();
  clear_egress();
  j := 0;
  while j < queue_count do
    if queue[j].source = host then
      clear_table(queue[j].index);
      remove_entry(j);
    else
      j := j + 1;
    end;
  end;
  if BROKEN = BROKEN_ONE_BIT_EPOCH then
    epoch := !epoch;
  else
    for i: index_t do
      if table[i].valid then table[i].stale := true; end;
    end;
  end;
  if response.valid & BROKEN != BROKEN_HELD_RESPONSE then response.stale := true; end;
  hrst_phase := synced;
end;

rule "hclk reset released"
  hrst_phase = synced
==>
begin
  hrst_phase := running;
end;

-- mclk-only reset, which also resets the channel controller and the engine

rule "mclk reset"
  mrst_left & hrst_phase = running
==>
begin
  mrst_left := false;
  for t: tag_t do
    host_waiting[t] := false;
    undefine host_wants_write[t];
  end;
  for k: kernel_id_t do kernel_outstanding[k] := false; end;
  clear_engine();
  clear_ingress();
  undefine queue;
  queue_count := 0;
  open_row_valid := false;
  undefine open_row;
  tokens := 0;
  mask_open := false;
  clock_on := true;
  undefine output;
  output_count := 0;
  clear_controller();
  for i: index_t do clear_table(i); end;
  clear_response();
  clear_egress();
end;

-- end of traffic

-- Taking away what is left of the budgets lets the liveness check see every
-- state without a later request or reset to rescue it.
rule "traffic and resets end"
  host_left > 0 | kernel_left > 0 | hrst_left > 0 | mrst_left
==>
begin
  host_left := 0;
  kernel_left := 0;
  hrst_left := 0;
  mrst_left := false;
end;

rule "idle"
  drained() & host_left = 0 & kernel_left = 0 & hrst_left = 0 & !mrst_left
==>
begin
end;

-- properties

invariant "every outstanding-table index is held by exactly one command"
  forall i: index_t do
    table[i].valid ? index_holders(i) = 1 : index_holders(i) = 0
  end;

invariant "every waiting host tag has exactly one request in flight"
  forall t: tag_t do
    host_waiting[t] ? tag_holders(t) = 1 : tag_holders(t) = 0
  end;

invariant "every outstanding kernel request is held exactly once"
  forall k: kernel_id_t do
    kernel_outstanding[k] ? kernel_holders(k) = 1 : kernel_holders(k) = 0
  end;

liveness "every request is answered and the block drains"
  drained();
