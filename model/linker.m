-- Cell linker pipeline

const
  LIST_CELLS: 4;
  CELLS: 2 * LIST_CELLS;
  WINDOW: 3;
  QUEUE: 2;

  -- Clear to see the stale prefetch that the forward removes.
  FORWARD_QUEUED_WRITE: true;

type
  parity: 0..1;
  cell: 0..CELLS-1;
  cell_choice: 0..CELLS;
  window_slot: 0..WINDOW-1;
  window_fill: 0..WINDOW;
  queue_slot: 0..QUEUE-1;
  queue_fill: 0..QUEUE;
  list_count: 0..LIST_CELLS;

  -- append writes carry a free-list link, frame links carry none
  link_write: record
    address: cell;
    append: boolean;
    next: cell;
  end;

var
  -- free-list registers
  window: array [parity] of array [window_slot] of cell;
  filled: array [parity] of window_fill;
  tail: array [parity] of cell;
  count: array [parity] of list_count;
  turn: parity;

  -- registered prefetch read
  reading: array [parity] of boolean;
  read_data: array [parity] of cell;

  -- link RAMs and their write queues
  link: array [cell] of cell;
  queue: array [parity] of array [queue_slot] of link_write;
  queued: array [parity] of queue_fill;

  -- reference state
  free: array [cell] of boolean;

function parity_of(c: cell): parity;
begin
  return c % 2;
end;

function last_queued(q: parity; c: cell): queue_fill;
var found: queue_fill;
begin
  found := QUEUE;
  for i: queue_slot do
    if i < queued[q] & queue[q][i].address = c then
      found := i;
    endif;
  endfor;
  return found;
end;

-- next cell on the list as the RAM or its queue holds it, CELLS when unwritten
function next_of(c: cell): cell_choice;
var q: parity; i: queue_fill;
begin
  q := parity_of(c);
  i := last_queued(q, c);
  if i < QUEUE then
    if queue[q][i].append then
      return queue[q][i].next;
    endif;
    return CELLS;
  endif;
  if isundefined(link[c]) then
    return CELLS;
  endif;
  return link[c];
end;

-- walk one list as the registers and the RAM hold it
function list_sound(q: parity): boolean;
var
  seen: array [cell] of boolean;
  length: 0..CELLS+1;
  c: cell;
begin
  for x: cell do
    seen[x] := false;
  endfor;
  length := 0;

  if count[q] = 0 then
    if filled[q] != 0 | reading[q] | !isundefined(tail[q]) then
      return false;
    endif;
  else
    if filled[q] = 0 & !reading[q] then
      return false;
    endif;

    -- window and the cell in flight
    for i: window_slot do
      if i < filled[q] then
        c := window[q][i];
        if seen[c] | !free[c] | parity_of(c) != q then
          return false;
        endif;
        seen[c] := true;
        length := length + 1;
      endif;
    endfor;
    if reading[q] then
      c := read_data[q];
      if seen[c] | !free[c] | parity_of(c) != q then
        return false;
      endif;
      seen[c] := true;
      length := length + 1;
    endif;

    -- chain in the RAM up to the tail
    while c != tail[q] & length <= count[q] do
      if next_of(c) = CELLS then
        return false;
      endif;
      c := next_of(c);
      if seen[c] | !free[c] | parity_of(c) != q then
        return false;
      endif;
      seen[c] := true;
      length := length + 1;
    endwhile;
    if length != count[q] then
      return false;
    endif;
  endif;

  -- every free cell of this parity is on the list
  for x: cell do
    if parity_of(x) = q & free[x] & !seen[x] then
      return false;
    endif;
  endfor;
  return true;
end;

procedure enqueue(q: parity; address: cell; append: boolean; next: cell_choice);
begin
  if queued[q] = QUEUE then
    error "link write queue overflow";
  endif;
  queue[q][queued[q]].address := address;
  queue[q][queued[q]].append := append;
  if append then
    queue[q][queued[q]].next := next;
  endif;
  queued[q] := queued[q] + 1;
end;

-- one core cycle
ruleset allocate: boolean; link_from: cell_choice; release: cell_choice do
rule "cycle"
  (link_from = CELLS | (allocate & !free[link_from])) &
  (release = CELLS | (!free[release] & release != link_from))
==>
var
  writing: array [parity] of boolean;
  issue: array [parity] of boolean;
  captured: array [parity] of cell;
  arriving: array [parity] of boolean;
  tail_in_window: array [parity] of boolean;
  source: cell_choice;
  taken: cell_choice;
  address: cell;
  found: queue_fill;
  p: parity;
begin
  -- sample start-of-cycle registers
  for q: parity do
    writing[q] := queued[q] > 0;
    arriving[q] := reading[q];
    tail_in_window[q] := count[q] > 0 & !reading[q] & count[q] = filled[q];
    issue[q] := !reading[q] & filled[q] > 0 & filled[q] < WINDOW & count[q] > filled[q];
    undefine captured[q];
  endfor;

  -- issue prefetch reads from the last valid register
  for q: parity do
    if issue[q] then
      address := window[q][filled[q] - 1];
      found := last_queued(q, address);
      if FORWARD_QUEUED_WRITE & found < QUEUE then
        if !queue[q][found].append then
          error "prefetch forwarded a frame link";
        endif;
        captured[q] := queue[q][found].next;
      elsif isundefined(link[address]) then
        error "prefetch read a link entry before its write";
      else
        captured[q] := link[address];
      endif;
    endif;
  endfor;

  -- allocate, released cell first
  taken := CELLS;
  if allocate then
    if release != CELLS then
      taken := release;
    else
      source := CELLS;
      if count[turn] > 0 then
        source := turn;
      elsif count[1 - turn] > 0 then
        source := 1 - turn;
      endif;
      if source != CELLS & filled[source] = 0 then
        source := CELLS;
      endif;

      if source = CELLS then
        if count[0] + count[1] > 0 then
          error "allocation waited while a cell was free";
        endif;
      else
        taken := window[source][0];
        if !free[taken] then
          error "allocated a cell in use";
        endif;
        for i: window_slot do
          if i + 1 < filled[source] then
            window[source][i] := window[source][i + 1];
          endif;
        endfor;
        undefine window[source][filled[source] - 1];
        filled[source] := filled[source] - 1;
        count[source] := count[source] - 1;
        if count[source] = 0 then
          undefine tail[source];
        endif;
        turn := 1 - source;
        free[taken] := false;
        undefine link[taken];
      endif;
    endif;
  endif;

  -- link the previous cell of the frame
  if link_from != CELLS & taken != CELLS then
    enqueue(parity_of(link_from), link_from, false, CELLS);
  endif;

  -- append a release that no allocation took
  if release != CELLS & taken != release then
    p := parity_of(release);
    free[release] := true;
    if count[p] = 0 then
      window[p][0] := release;
      filled[p] := 1;
    elsif tail_in_window[p] & filled[p] < WINDOW then
      window[p][filled[p]] := release;
      filled[p] := filled[p] + 1;
    else
      enqueue(p, tail[p], true, release);
    endif;
    tail[p] := release;
    count[p] := count[p] + 1;
  endif;

  -- load read data into the first empty register
  for q: parity do
    if arriving[q] then
      if !free[read_data[q]] then
        error "prefetched a cell in use";
      endif;
      window[q][filled[q]] := read_data[q];
      filled[q] := filled[q] + 1;
      reading[q] := false;
      undefine read_data[q];
    endif;
    if issue[q] then
      reading[q] := true;
      read_data[q] := captured[q];
    endif;
  endfor;

  -- retire the oldest queued write
  for q: parity do
    if writing[q] then
      if queue[q][0].append then
        if !free[queue[q][0].address] then
          error "append landed on a cell in use";
        endif;
        link[queue[q][0].address] := queue[q][0].next;
      else
        undefine link[queue[q][0].address];
      endif;
      for i: queue_slot do
        if i + 1 < queued[q] then
          queue[q][i] := queue[q][i + 1];
        endif;
      endfor;
      undefine queue[q][queued[q] - 1];
      queued[q] := queued[q] - 1;
    endif;
  endfor;
end;
endruleset;

-- after the initial link pass
startstate "linked"
begin
  undefine window;
  undefine tail;
  undefine read_data;
  undefine link;
  undefine queue;
  for q: parity do
    for i: window_slot do
      window[q][i] := 2 * i + q;
    endfor;
    filled[q] := WINDOW;
    for i: list_count do
      if i >= WINDOW & i < LIST_CELLS then
        link[2 * (i - 1) + q] := 2 * i + q;
      endif;
    endfor;
    tail[q] := 2 * (LIST_CELLS - 1) + q;
    count[q] := LIST_CELLS;
    reading[q] := false;
    queued[q] := 0;
  endfor;
  turn := 0;
  for c: cell do
    free[c] := true;
  endfor;
end;

invariant "every free cell is on exactly its own list"
  list_sound(0) & list_sound(1);

invariant "a write queue never holds two writes"
  queued[0] <= 1 & queued[1] <= 1;

invariant "window registers hold free cells only"
  forall q: parity do
    forall i: window_slot do
      i >= filled[q] | free[window[q][i]]
    end
  end;
