-- Huaraz-SCH open-row pipeline, cycle by cycle, one channel

const
  BANKS: 3;
  ROWS: 2;
  HOST_DEPTH: 1;
  KERNEL_DEPTH: 2;
  BUFFER_DEPTH: 1;
  SLOTS: HOST_DEPTH + KERNEL_DEPTH;

  -- the self-test sets BROKEN to one of these, the design is 0
  BROKEN: 0;
  BROKEN_LOOKUP_MISSES_GRANT: 1;
  BROKEN_PAIR_UNRELATED: 2;
  BROKEN_WRITE_NOT_FORWARDED: 3;
  BROKEN_NO_ROW_ORDER: 4;

type
  source_t: enum { host, kernel };
  bank_t: scalarset(BANKS);
  row_t: scalarset(ROWS);
  slot_t: 0..SLOTS-1;
  pick_t: 0..SLOTS;
  buffer_slot_t: 0..BUFFER_DEPTH-1;

  -- valid false reads as a closed bank
  open_t: record
    valid: boolean;
    row: row_t;
  end;

  entry_t: record
    valid: boolean;
    bank: bank_t;
    row: row_t;
    open: open_t;
  end;

  request_t: record
    valid: boolean;
    bank: bank_t;
    row: row_t;
  end;

  lookup_t: record
    open: open_t;
    uses_table: boolean;
  end;

var
  -- host slots first, then kernel slots
  entry: array [slot_t] of entry_t;
  older: array [slot_t] of array [slot_t] of boolean;
  same_bank: array [slot_t] of array [slot_t] of boolean;
  same_row: array [slot_t] of array [slot_t] of boolean;

  -- looked up last cycle, written into the queue at the coming edge
  flight: array [source_t] of entry_t;

  -- recently emptied banks, oldest first, and the eviction waiting for the port
  emptied: array [buffer_slot_t] of request_t;
  pending: request_t;

  table: array [bank_t] of row_t;
  known: array [bank_t] of boolean;

  -- ghost: row of the last grant to each bank
  truth: array [bank_t] of open_t;

-- queue helpers

function source_of(i: slot_t): source_t;
begin
  return i < HOST_DEPTH ? host : kernel;
end;

function occupied(s: source_t): 0..SLOTS+1;
var n: 0..SLOTS+1;
begin
  n := flight[s].valid ? 1 : 0;
  for i: slot_t do
    if source_of(i) = s & entry[i].valid then n := n + 1; end;
  end;
  return n;
end;

function hit(i: slot_t): boolean;
begin
  if !entry[i].valid then return false; end;
  if !entry[i].open.valid then return false; end;
  return entry[i].open.row = entry[i].row;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

-- arbitration

-- An entry waits while an older entry of its own queue has its bank and row.
function eligible(i: slot_t; mask_open: boolean): boolean;
begin
  if !entry[i].valid then return false; end;
  if source_of(i) = kernel & !mask_open then return false; end;
  if BROKEN != BROKEN_NO_ROW_ORDER then
    for j: slot_t do
      if entry[j].valid & source_of(j) = source_of(i) & older[j][i] & same_row[j][i] then
        return false;
      end;
    end;
  end;
  return true;
end;

function choose(mask_open: boolean): pick_t;
var best: pick_t; best_hit: boolean;
begin
  best := SLOTS;
  best_hit := false;
  for i: slot_t do
    if eligible(i, mask_open) then
      if best = SLOTS then
        best := i;
        best_hit := hit(i);
      elsif hit(i) & !best_hit then
        best := i;
        best_hit := true;
      elsif hit(i) = best_hit & older[i][best] then
        best := i;
      end;
    end;
  end;
  return best;
end;

-- lookup

-- Live entries first, then the emptied buffer, then the pending table write,
-- and the table only when none of them has the bank.
function lookup(r: request_t): lookup_t;
var result: lookup_t;
begin
  undefine result;
  result.uses_table := false;
  result.open.valid := false;
  for i: slot_t do
    if entry[i].valid & entry[i].bank = r.bank then
      result.open := entry[i].open;
      return result;
    end;
  end;
  for b: buffer_slot_t do
    if emptied[b].valid & emptied[b].bank = r.bank then
      result.open.valid := true;
      result.open.row := emptied[b].row;
      return result;
    end;
  end;
  if BROKEN != BROKEN_WRITE_NOT_FORWARDED & pending.valid & pending.bank = r.bank then
    result.open.valid := true;
    result.open.row := pending.row;
    return result;
  end;
  result.uses_table := true;
  if known[r.bank] then
    result.open.valid := true;
    result.open.row := table[r.bank];
  end;
  return result;
end;

procedure relate(n: slot_t; j: slot_t);
begin
  same_bank[n][j] := entry[n].bank = entry[j].bank;
  same_bank[j][n] := same_bank[n][j];
  same_row[n][j] := same_bank[n][j] & entry[n].row = entry[j].row;
  same_row[j][n] := same_row[n][j];
end;

procedure unrelate(n: slot_t);
begin
  for j: slot_t do
    older[n][j] := false;
    older[j][n] := false;
    same_bank[n][j] := false;
    same_bank[j][n] := false;
    same_row[n][j] := false;
    same_row[j][n] := false;
  end;
end;

procedure insert_emptied(b: bank_t; r: row_t);
var n: 0..BUFFER_DEPTH;
begin
  for i: buffer_slot_t do
    if emptied[i].valid & emptied[i].bank = b then
      emptied[i].row := r;
      return;
    end;
  end;
  n := 0;
  for i: buffer_slot_t do
    if emptied[i].valid then n := n + 1; end;
  end;
  if n = BUFFER_DEPTH then
    -- A write still waiting for the port is dropped, so its word must read as closed.
    if pending.valid then known[pending.bank] := false; end;
    pending := emptied[0];
    for i: buffer_slot_t do
      if i < BUFFER_DEPTH - 1 then emptied[i] := emptied[i + 1]; end;
    end;
    n := BUFFER_DEPTH - 1;
  end;
  emptied[n].valid := true;
  emptied[n].bank := b;
  emptied[n].row := r;
end;

-- one mclk cycle

procedure cycle(h: request_t; k: request_t; grant: 0..2);
var
  g: pick_t;
  granted: entry_t;
  hl: lookup_t;
  kl: lookup_t;
  port_busy: boolean;
  last: boolean;
  written: array [source_t] of pick_t;
  n: pick_t;
begin
  -- grant
  g := grant > 0 ? choose(grant = 2) : SLOTS;
  if g < SLOTS then
    granted := entry[g];
    for j: slot_t do
      if entry[j].valid & j != g & source_of(j) = source_of(g) & older[j][g]
         & entry[j].bank = granted.bank & entry[j].row = granted.row then
        error "same-source same-row order";
      end;
    end;
  else
    clear_entry(granted);
  end;

  -- lookups, host first on the table port
  port_busy := false;
  if h.valid then
    hl := lookup(h);
    port_busy := hl.uses_table;
  end;
  if k.valid then
    kl := lookup(k);
    if kl.uses_table & port_busy then
      if h.bank != k.bank then
        kl.open.valid := false;
        undefine kl.open.row;
      end;
    end;
    port_busy := port_busy | kl.uses_table;
  end;

  -- table write in a cycle without a lookup
  if pending.valid & !port_busy then
    table[pending.bank] := pending.row;
    known[pending.bank] := true;
    clear_request(pending);
  end;

  -- grant updates
  if g < SLOTS then
    truth[granted.bank].valid := true;
    truth[granted.bank].row := granted.row;
    last := true;
    for j: slot_t do
      if entry[j].valid & j != g & same_bank[g][j] then
        entry[j].open.valid := true;
        entry[j].open.row := granted.row;
        last := false;
      end;
    end;
    clear_entry(entry[g]);
    unrelate(g);
    if last then insert_emptied(granted.bank, granted.row); end;
  end;

  -- entries in flight since last cycle become live
  for s: source_t do
    written[s] := SLOTS;
    if flight[s].valid then
      n := SLOTS;
      for i: slot_t do
        if source_of(i) = s & !entry[i].valid & n = SLOTS then n := i; end;
      end;
      assert n < SLOTS "no free slot for a reserved entry";
      entry[n] := flight[s];
      if g < SLOTS then
        if granted.bank = entry[n].bank then
          entry[n].open.valid := true;
          entry[n].open.row := granted.row;
        end;
      end;
      for j: slot_t do
        if entry[j].valid & j != n & j != written[host] then
          older[j][n] := true;
          older[n][j] := false;
          relate(n, j);
        end;
      end;
      written[s] := n;
      clear_entry(flight[s]);
    end;
  end;

  -- the host write of this edge is the older one
  if written[host] < SLOTS & written[kernel] < SLOTS then
    older[written[host]][written[kernel]] := true;
    older[written[kernel]][written[host]] := false;
    if BROKEN != BROKEN_PAIR_UNRELATED then
      relate(written[host], written[kernel]);
    end;
  end;

  -- this cycle's lookups go in flight and take this cycle's grant
  if h.valid then
    flight[host].valid := true;
    flight[host].bank := h.bank;
    flight[host].row := h.row;
    flight[host].open := hl.open;
  end;
  if k.valid then
    flight[kernel].valid := true;
    flight[kernel].bank := k.bank;
    flight[kernel].row := k.row;
    flight[kernel].open := kl.open;
  end;
  if g < SLOTS & BROKEN != BROKEN_LOOKUP_MISSES_GRANT then
    for s: source_t do
      if flight[s].valid & flight[s].bank = granted.bank then
        flight[s].open.valid := true;
        flight[s].open.row := granted.row;
      end;
    end;
  end;
end;

-- start

startstate "reset"
begin
  for i: slot_t do
    clear_entry(entry[i]);
    unrelate(i);
  end;
  for s: source_t do clear_entry(flight[s]); end;
  for i: buffer_slot_t do clear_request(emptied[i]); end;
  clear_request(pending);
  undefine table;
  for b: bank_t do
    known[b] := false;
    truth[b].valid := false;
    undefine truth[b].row;
  end;
end;

-- inputs of one cycle: enqueues, the token mask and the output buffer's space

-- grant: 0 none (output buffer full), 1 with the mask closed, 2 with it open
ruleset grant: 0..2 do

  rule "cycle without enqueue"
    true
  ==>
  var h: request_t; k: request_t;
  begin
    clear_request(h);
    clear_request(k);
    cycle(h, k, grant);
  end;

  ruleset hb: bank_t; hr: row_t do
    rule "cycle with host enqueue"
      occupied(host) < HOST_DEPTH
    ==>
    var h: request_t; k: request_t;
    begin
      h.valid := true;
      h.bank := hb;
      h.row := hr;
      clear_request(k);
      cycle(h, k, grant);
    end;

    ruleset kb: bank_t; kr: row_t do
      rule "cycle with host and kernel enqueue"
        occupied(host) < HOST_DEPTH & occupied(kernel) < KERNEL_DEPTH
      ==>
      var h: request_t; k: request_t;
      begin
        h.valid := true;
        h.bank := hb;
        h.row := hr;
        k.valid := true;
        k.bank := kb;
        k.row := kr;
        cycle(h, k, grant);
      end;
    end;
  end;

  ruleset kb: bank_t; kr: row_t do
    rule "cycle with kernel enqueue"
      occupied(kernel) < KERNEL_DEPTH
    ==>
    var h: request_t; k: request_t;
    begin
      clear_request(h);
      k.valid := true;
      k.bank := kb;
      k.row := kr;
      cycle(h, k, grant);
    end;
  end;
end;

-- properties

invariant "no false hit"
  forall i: slot_t do
    hit(i) -> (truth[entry[i].bank].valid & truth[entry[i].bank].row = entry[i].row)
  end;

liveness "every entry is granted"
  forall i: slot_t do !entry[i].valid end
  & forall s: source_t do !flight[s].valid end;
