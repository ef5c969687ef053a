-- Credit and grant messages of one port group

const
  PORTS: 2;
  CELLS: 7;
  DESC_DEPTH: 2;
  LOGIN: 2;
  REQUEST_QUEUE: 1;
  LOW_BASE: 2;
  HIGH_BASE: 4;

  -- Clear either one to see the counterexample that it removes.
  COUNT_FRAME_IN_PROGRESS: true;
  GUARD_BASE_CHANGE: true;

type
  port: 0..PORTS-1;
  cells: 0..CELLS;
  frame_cells: 1..2;
  credits: 0..LOGIN;
  depth: 0..DESC_DEPTH;
  slot: 0..DESC_DEPTH-1;
  request_slot: 0..REQUEST_QUEUE-1;
  request_fill: 0..REQUEST_QUEUE;
  wanted: 0..DESC_DEPTH;

  frame: record
    used: frame_cells;
    good: boolean;
    requested: boolean;
  end;

var
  -- MAC and far end
  link_req: array [port] of boolean;
  far_up: array [port] of boolean;
  far_credits: array [port] of credits;
  frames_on_wire: array [port] of credits;
  rrdy_on_wire: array [port] of credits;
  link_downs: array [port] of 0..1;

  -- partition, per port
  link_ready: array [port] of boolean;
  credit: array [port] of credits;
  receiving: array [port] of boolean;
  receive_cells: array [port] of frame_cells;
  receive_cut: array [port] of boolean;
  stored: array [port] of array [slot] of frame;
  stored_count: array [port] of depth;
  base: array [port] of cells;
  pending_base: array [port] of cells;
  grant: array [port] of cells;

  -- switch core and reader
  switch_credits: array [port] of depth;
  requests: array [request_slot] of port;
  request_count: request_fill;
  reading: boolean;
  reader_port: port;

  -- ledger at the top
  ledger_grant: array [port] of cells;
  cut_pending: array [port] of boolean;
  ledger_old: array [port] of cells;
  lend_valid: boolean;
  lend_port: port;
  lend_cells: cells;
  ack_valid: boolean;
  awaiting_ack: boolean;

function cells_per_credit(p: port): frame_cells;
begin
  if p = 0 then
    return 2;
  endif;
  return 1;
end;

function max(a: 0..CELLS*CELLS; b: 0..CELLS*CELLS): 0..CELLS*CELLS;
begin
  if a > b then
    return a;
  endif;
  return b;
end;

function stored_cells(p: port): cells;
var total: cells;
begin
  total := 0;
  for i: slot do
    if i < stored_count[p] then
      total := total + stored[p][i].used;
    endif;
  endfor;
  return total;
end;

function held(p: port): 0..CELLS*CELLS;
var total: 0..CELLS*CELLS;
begin
  total := stored_cells(p) + credit[p] * cells_per_credit(p);
  if receiving[p] then
    total := total + cells_per_credit(p);
  endif;
  return total;
end;

function free_cells(): cells;
var used: cells;
begin
  used := 0;
  for p: port do
    used := used + stored_cells(p);
    if receiving[p] then
      used := used + receive_cells[p];
    endif;
  endfor;
  return CELLS - used;
end;

function reserved_cells(): 0..CELLS*CELLS;
var total: 0..CELLS*CELLS;
begin
  total := 0;
  for p: port do
    total := total + credit[p] * cells_per_credit(p);
    if receiving[p] then
      total := total + cells_per_credit(p) - receive_cells[p];
    endif;
  endfor;
  return total;
end;

function frames_held(p: port): 0..DESC_DEPTH+1;
begin
  if COUNT_FRAME_IN_PROGRESS & receiving[p] then
    return stored_count[p] + 1;
  endif;
  return stored_count[p];
end;

-- the base share the ledger assumes: the larger of the active and the written value
function ledger_base(p: port): cells;
begin
  return max(base[p], pending_base[p]);
end;

-- The ledger reads the held cells of the same cycle, which leaves out the
-- delay of the status bus.
function borrowed_view(p: port): cells;
begin
  if held(p) > ledger_base(p) then
    return held(p) - ledger_base(p);
  endif;
  return 0;
end;

function ledger_count(p: port): cells;
begin
  if cut_pending[p] then
    return max(ledger_old[p], borrowed_view(p));
  endif;
  return max(ledger_grant[p], borrowed_view(p));
end;

-- pool commitments of the group with port p at base share b
function commitments(p: port; b: cells): 0..CELLS*CELLS;
var total: 0..CELLS*CELLS;
begin
  total := 0;
  for q: port do
    if q = p then
      total := total + max(b + grant[q], held(q));
    else
      total := total + max(base[q] + grant[q], held(q));
    endif;
  endfor;
  return total;
end;

function unrequested_frame(p: port): depth;
var found: depth;
begin
  found := DESC_DEPTH;
  for i: slot do
    if found = DESC_DEPTH & i < stored_count[p] & stored[p][i].good & !stored[p][i].requested then
      found := i;
    endif;
  endfor;
  return found;
end;

procedure store_frame(p: port; good: boolean);
begin
  if stored_count[p] = DESC_DEPTH then
    error "descriptor queue overflow";
  endif;
  stored[p][stored_count[p]].used := receive_cells[p];
  stored[p][stored_count[p]].good := good;
  stored[p][stored_count[p]].requested := false;
  stored_count[p] := stored_count[p] + 1;
  if good then
    switch_credits[p] := switch_credits[p] + 1;
  endif;
  receiving[p] := false;
  undefine receive_cells[p];
  undefine receive_cut[p];
end;

procedure take_cell(p: port);
begin
  if free_cells() = 0 then
    error "a frame found no cell";
  endif;
  if receiving[p] then
    receive_cells[p] := receive_cells[p] + 1;
  else
    receiving[p] := true;
    receive_cells[p] := 1;
    receive_cut[p] := false;
  endif;
end;

procedure release_head_cell(p: port);
begin
  if stored[p][0].used > 1 then
    stored[p][0].used := stored[p][0].used - 1;
  else
    for i: slot do
      if i + 1 < stored_count[p] then
        stored[p][i] := stored[p][i + 1];
      endif;
    endfor;
    undefine stored[p][stored_count[p] - 1];
    stored_count[p] := stored_count[p] - 1;
  endif;
end;

ruleset p: port do

  -- link bring-up
  rule "MAC starts a login"
    !link_req[p] & !link_ready[p]
  ==>
  begin
    link_req[p] := true;
  end;

  rule "partition applies settings and raises link ready"
    link_req[p] & !link_ready[p] & stored_count[p] = 0 & !receiving[p] &
    LOGIN * cells_per_credit(p) <= pending_base[p] + grant[p] &
    free_cells() >= reserved_cells() + LOGIN * cells_per_credit(p) &
    (!GUARD_BASE_CHANGE | commitments(p, pending_base[p]) <= CELLS)
  ==>
  begin
    base[p] := pending_base[p];
    link_ready[p] := true;
    credit[p] := LOGIN;
  end;

  rule "far end completes the login"
    link_req[p] & link_ready[p] & !far_up[p]
  ==>
  begin
    far_up[p] := true;
    far_credits[p] := LOGIN;
  end;

  -- link down
  -- A second link down per port only repeats the first, and stopping here lets
  -- the liveness checks below find a port that needs a link down to recover.
  rule "MAC ends the frame in progress and drops the link"
    link_req[p] & link_downs[p] = 0
  ==>
  begin
    link_downs[p] := 1;
    if receiving[p] then
      store_frame(p, false);
    endif;
    far_up[p] := false;
    far_credits[p] := 0;
    frames_on_wire[p] := 0;
    rrdy_on_wire[p] := 0;
    link_req[p] := false;
  end;

  rule "partition drops link ready and its reservation"
    !link_req[p] & link_ready[p]
  ==>
  begin
    link_ready[p] := false;
    credit[p] := 0;
  end;

  -- frames
  rule "far end sends a frame"
    far_up[p] & far_credits[p] > 0
  ==>
  begin
    far_credits[p] := far_credits[p] - 1;
    frames_on_wire[p] := frames_on_wire[p] + 1;
  end;

  rule "frame starts"
    frames_on_wire[p] > 0 & !receiving[p]
  ==>
  begin
    if credit[p] = 0 then
      error "frame arrived on no credit";
    endif;
    frames_on_wire[p] := frames_on_wire[p] - 1;
    credit[p] := credit[p] - 1;
    take_cell(p);
  end;

  rule "frame takes its next cell"
    receiving[p] & !receive_cut[p]
  ==>
  begin
    if receive_cells[p] = cells_per_credit(p) then
      receive_cut[p] := true;
    else
      take_cell(p);
    endif;
  end;

  ruleset good: boolean do
    rule "frame ends"
      receiving[p] & (!good | !receive_cut[p])
    ==>
    begin
      store_frame(p, good);
    end;
  endruleset;

  rule "partition sends an R_RDY"
    link_ready[p] & credit[p] < LOGIN &
    held(p) + cells_per_credit(p) <= base[p] + grant[p] &
    frames_held(p) + credit[p] < DESC_DEPTH &
    free_cells() >= reserved_cells() + cells_per_credit(p)
  ==>
  begin
    credit[p] := credit[p] + 1;
    if far_up[p] then
      rrdy_on_wire[p] := rrdy_on_wire[p] + 1;
    endif;
  end;

  rule "far end receives an R_RDY"
    rrdy_on_wire[p] > 0
  ==>
  begin
    rrdy_on_wire[p] := rrdy_on_wire[p] - 1;
    far_credits[p] := far_credits[p] + 1;
  end;

  -- switch core
  rule "switch core requests a frame"
    switch_credits[p] > 0 & request_count < REQUEST_QUEUE
  ==>
  var i: depth;
  begin
    i := unrequested_frame(p);
    if i = DESC_DEPTH then
      error "request finds no frame";
    endif;
    stored[p][i].requested := true;
    switch_credits[p] := switch_credits[p] - 1;
    requests[request_count] := p;
    request_count := request_count + 1;
  end;

  rule "reader releases a cell of a discarded frame"
    stored_count[p] > 0 & !stored[p][0].good
  ==>
  begin
    release_head_cell(p);
  end;

  -- configuration write, applied at the next bring-up
  rule "register write changes the base share"
    p = 0 & (!GUARD_BASE_CHANGE | !awaiting_ack)
  ==>
  begin
    if pending_base[p] = LOW_BASE then
      pending_base[p] := HIGH_BASE;
    else
      pending_base[p] := LOW_BASE;
    endif;
  end;

  -- grants
  ruleset credits_wanted: wanted do
    rule "ledger evaluates a grant request"
      !awaiting_ack
    ==>
    var
      others: 0..CELLS*CELLS;
      bases: 0..CELLS*CELLS;
      request: cells;
      available: 0..CELLS*CELLS;
      given: cells;
      whole: 0..CELLS*CELLS;
    begin
      request := 0;
      if credits_wanted * cells_per_credit(p) > ledger_base(p) then
        request := credits_wanted * cells_per_credit(p) - ledger_base(p);
      endif;

      others := 0;
      bases := 0;
      for q: port do
        bases := bases + ledger_base(q);
        if q != p then
          others := others + ledger_count(q);
        endif;
      endfor;
      available := 0;
      if CELLS > bases + others then
        available := CELLS - bases - others;
      endif;

      if request <= available then
        given := request;
      else
        whole := ((ledger_base(p) + available) / cells_per_credit(p)) * cells_per_credit(p);
        given := 0;
        if whole > ledger_base(p) then
          given := whole - ledger_base(p);
        endif;
      endif;

      if given < ledger_grant[p] then
        cut_pending[p] := true;
        ledger_old[p] := ledger_grant[p];
      endif;
      ledger_grant[p] := given;
      lend_valid := true;
      lend_port := p;
      lend_cells := given;
      awaiting_ack := true;
    end;
  endruleset;
endruleset;

rule "partition applies a grant and acknowledges"
  lend_valid & !ack_valid
==>
begin
  grant[lend_port] := lend_cells;
  ack_valid := true;
  lend_valid := false;
  undefine lend_cells;
end;

rule "ledger takes the acknowledge"
  ack_valid
==>
begin
  cut_pending[lend_port] := false;
  undefine ledger_old[lend_port];
  ack_valid := false;
  awaiting_ack := false;
  undefine lend_port;
end;

rule "reader starts a requested frame"
  !reading & request_count > 0 &
  stored_count[requests[0]] > 0 & stored[requests[0]][0].good
==>
begin
  if !stored[requests[0]][0].requested then
    error "reader starts a frame nobody requested";
  endif;
  reading := true;
  reader_port := requests[0];
  for i: request_slot do
    if i + 1 < request_count then
      requests[i] := requests[i + 1];
    endif;
  endfor;
  undefine requests[request_count - 1];
  request_count := request_count - 1;
end;

rule "reader sends a row and releases its cell"
  reading
==>
begin
  if stored[reader_port][0].used = 1 then
    reading := false;
    release_head_cell(reader_port);
    undefine reader_port;
  else
    release_head_cell(reader_port);
  endif;
end;

startstate "reset"
begin
  undefine stored;
  undefine receive_cells;
  undefine receive_cut;
  undefine requests;
  undefine reader_port;
  undefine ledger_old;
  undefine lend_port;
  undefine lend_cells;
  for p: port do
    link_req[p] := false;
    far_up[p] := false;
    far_credits[p] := 0;
    frames_on_wire[p] := 0;
    rrdy_on_wire[p] := 0;
    link_downs[p] := 0;
    link_ready[p] := false;
    credit[p] := 0;
    receiving[p] := false;
    stored_count[p] := 0;
    grant[p] := 0;
    switch_credits[p] := 0;
    ledger_grant[p] := 0;
    cut_pending[p] := false;
  endfor;
  base[0] := LOW_BASE;
  pending_base[0] := LOW_BASE;
  base[1] := 3;
  pending_base[1] := 3;
  request_count := 0;
  reading := false;
  lend_valid := false;
  ack_valid := false;
  awaiting_ack := false;
end;

invariant "every reservation is backed by a free cell"
  reserved_cells() <= free_cells();

invariant "far end credits, frames and R_RDYs in flight add up to the credit count"
  forall p: port do
    !far_up[p] | credit[p] = far_credits[p] + frames_on_wire[p] + rrdy_on_wire[p]
  end;

invariant "the ledger never counts less than a port can hold"
  forall p: port do
    ledger_count(p) >= grant[p] &
    ledger_base(p) + ledger_count(p) >= max(base[p] + grant[p], held(p))
  end;

invariant "base shares and grants fit the pool"
  forall p: port do
    commitments(p, base[p]) <= CELLS
  end;

liveness "a port can get all its credit back"
  forall p: port do
    !link_ready[p] | credit[p] = LOGIN
  end;

liveness "a login completes"
  forall p: port do
    !link_req[p] | far_up[p]
  end;

liveness "the store can drain"
  forall p: port do
    stored_count[p] = 0
  end;
