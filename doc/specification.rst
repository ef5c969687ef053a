Design specification
====================

Metalwork-BCP is the extended-distance buffer-credit pool for 32 ports of a
64GFC Fibre Channel switch ASIC, on the ASAP7 PDK at 850 MHz. Each group of
four ports shares a pool of 256 cells of 128 bytes. A port holds credits
against that pool, returns R_RDY to the far end as cells come free, and hands
stored frames to the switch core on request. Ports set for extended distance
borrow cells beyond their base share through grants that the top sizes from the
measured round-trip time. The frame store uses the 256x64 SRAM of the current
memory release, with four macros side by side in each bank. The ports and
registers are specified in the Interface specification.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Value
   * - top level
     - ``bcp_top``
     - eight partitions ``u_group0`` to ``u_group7``, group g serves ports 4g
       to 4g+3
   * - partition
     - ``bcp_group``
     - hardened once and placed eight times
   * - core clock
     - ``clk``
     - 1.176 ns in mode ``func``, 10 ns in mode ``shift``
   * - register clock
     - ``reg_clk``
     - 10 ns, asynchronous to ``clk``, top only
   * - core reset
     - ``rst_n``
     - active low, synchronous to ``clk``, already synchronized by the chip's
       reset controller
   * - register reset
     - ``reg_rst_n``
     - active low, synchronous to ``reg_clk``
   * - modes
     - ``func``, ``shift``
     - ``shift`` holds ``scan_en`` at 1 and runs all clocks at 10 ns
   * - descriptor depth
     - ``DESC_DEPTH``
     - 12, accepted range 8 to 24

All registers reset synchronously, each from the reset of its clock domain. On
its way to a port the core reset is registered three times: at the top, in the
bus stage of the group under its partition, and at the partition input before
it fans out. As a result, no port sees a high-fanout reset net and no reset
path has to cross the die within the input budget of the partition. The plan
had no stage in the strip, and one register at the top would have driven the
reset pins of all eight partitions across the die, within the 470 ps that the
partition's constraints allow outside for its reset input. How late the reset
arrived in that form is not recorded in a run. What each reset does when it is
asserted alone is given in the Interface specification.

After the core reset, the linker writes the free-list chains into the link RAMs
at one entry per macro per cycle, which takes 128 cycles. ``mac_link_ready``
stays low until this pass is complete, and you cannot bring a link up earlier
than 130 cycles after ``rst_n`` rises.

Partition ``bcp_group``
-----------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Contents
     - Estimate
   * - ingress writer
     - ``u_ingress``
     - four port packers (a packing row and two staged rows each), write
       arbiter
     - 6,500
   * - descriptor queues
     - ``u_desc``
     - a ring of ``DESC_DEPTH`` frames per port (23 bits per entry), with a
       head register for the next good frame and one for the next discarded
       frame
     - 8,000
   * - frame store
     - ``u_store``
     - 16 macros ``bcp_store_ram``, address and write-data registers per slice,
       4:1 bank read mux
     - 2,500
   * - cell linker
     - ``u_linker``
     - two link RAMs ``bcp_link_ram``, two free lists, a shared write stage,
       bypasses
     - 2,500
   * - credit accounting
     - ``u_credit``
     - credit counts, held and borrowed cells, R_RDY arbiter, link bring-up
     - 2,000
   * - egress reader
     - ``u_egress``
     - request queue of two, a staged frame per port, two discarded frames
       taken for release, chain walk, releases, row output register
     - 3,000
   * - group configuration
     - ``u_gcfg``
     - configuration and grant registers, status outputs
     - 2,000

The estimates add up to 26,500 instances (about 26,000 in the plan).
``DESC_DEPTH`` is chosen within its accepted range after the first synthesis,
as the depth that comes nearest to that count. The counts of the first
synthesis at each depth are not recorded in a run. The depth is 12. A depth of
24 gives the longest reach, but with the repairs of releases 1.4 and 1.5 the
partition then filled 57.8% of its outline at the final layout (run r21), against
the required 56%, and a trial layout at 16 still filled 56.9%. At 12 the partition
synthesizes to 24,381 cells and fills 56.3% (run r22).
The row throughput does not depend on the depth, but the reach does (see
`Reach`_).

Frame store
~~~~~~~~~~~

A row is 32 bytes and a cell is four rows. The store has four banks of 256 rows,
and cell c uses address c in all four banks. Bank b is built from four macros,
and macro (b, s) holds bits 64s+63 to 64s of the rows of bank b. Each cell has
a start bank, chosen when the cell is allocated, and row r of the cell is
stored in bank (start + r) mod 4. Because a frame is stored whole before it is
offered to the switch core, the reader does not read a cell that is still being
written.

Each bank takes one read or one write per cycle, and the reader has priority.
In the cycle in which the reader selects its bank, the write arbiter selects
one staged row for another bank. A new cell starts on the first bank after the
start bank of the last new cell that the reader does not use in that cycle, so
row 0 of a cell is never blocked. When the port's other staged row waits on a
bank of an allocated cell, the new cell starts on that bank instead, or on the
next bank when the reader uses it, so that the later rows of the new cell reach
the waiting row's bank last. Four ports at full
rate offer one row per cycle, the same as the rate of the arbiter. A cycle in
which no staged row can be written cannot be made up, and the backlog grows by
one row.

The arbiter serves the ports in the following order, round-robin within each
class:

#. a full port whose next word ends a row, or whose packing row holds a row,
#. a full port whose ready rows could all be blocked by one bank, which is a
   full port with no ready row for a new cell and no two ready rows on
   different banks,
#. any other full port whose next row has begun or whose next word starts a
   frame,
#. any port with a writable row.

Within the first two classes, a port whose rows that can be written all lie on
one bank of an allocated cell goes first, and first of all such a port whose
rows lie on the bank after the reader's bank. The reader can stay on one bank
for several cycles while it reads one-row cells, and such a port then has no
row to write. Within the last class, an exposed port goes first. It has one
staged row, of an allocated cell, and its next row could not leave on another
bank: the row being packed falls on the same bank, or both held descriptors of
the port are taken. Within each class, the candidates are then narrowed in this
order, and round-robin picks among those left:

#. a row whose bank the candidate of another port also uses,
#. a row for the bank after the reader's bank,
#. a row of a cell already allocated.

Rows that share a bank need as many cycles without the reader on that bank. The
reader steps one bank per cycle inside a cell, and plain round-robin over four
ports can give a port its turn on the reader's bank in each pass, so the older
row of that port would wait while younger rows pass it. A row for a new cell can
go to any bank, so it is kept for a cycle in which the other rows are blocked.
A full port that has just staged its second row inside a frame waits in the
last class for one cycle, because its next row ends no sooner than three cycles
later, and a row that the reader may block later can go first in that cycle. A
frame that ends on the first word of a row (4k + 1 words) therefore stalls its
port for a cycle when it loses that cycle.

The rows of a port may be written out of order, within two limits. No row
passes an older row that allocates a cell, because cells are linked in the
order in which they are allocated, and the end of a frame is written last. The
last row of a frame may pass an older row of the same frame, and that older row
then carries the end of the frame. The descriptor is pushed when that older row
is written, and the frame is therefore offered only once all of its rows are
stored.

The descriptors of a port are pushed in frame order. The last row of a frame
may still pass the last row of the frame before it, when that older row is not
row 0 of its cell, because a port often holds such a row with a one-row frame
behind it. The arbiter then holds the descriptor of the younger frame in one of
two registers of the port and pushes it after the older row is written, in the
first cycle in which neither a close nor another row end takes the push. A
second younger last row may pass the same older row and is held behind the
first, so a port that receives two short frames while its older row waits keeps
a writable row. If the next frame end of the same port comes first, the oldest
held descriptor is pushed in its cycle and the new one joins the back. While a
descriptor is held, the port closes no cut frame, and no last row passes once
both registers are taken or the held descriptors no longer wait. A port whose
only writable row is such a younger last row still counts as cornered, so that
it keeps its place in the second class. A held descriptor keeps the cell, start
bank, bytes and discard bit of its frame, and the cells of each finished frame
are worked out from its bytes.

The runs of frames of whole rows at full load gave the runs with a stalled
port-cycle below. The three loads of one to four rows differ in the switch
core's order: at random over the ports with a frame credit
(``test=short_frames``), the lowest port first (``test=short_frames_lowest``)
and the order of the frame credits (``test=short_frames_credits``), the last
two with the ports starting up to three cycles apart.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.7
     - This RTL
   * - ``test=short_frames``, 100,000 cycles
     - 3 of seeds 1 to 480 (53, 132 and 216)
     - 1 of seeds 1 to 1,440 (813)
   * - ``test=short_frames_lowest``, 30,000 cycles
     - 7 of 1,500 loads, the test's own among them
     - none of 1,440 loads
   * - ``test=short_frames_credits``, 50,000 cycles
     - none of 720 loads
     - none of 1,440 loads
   * - ``test=two_row_frames``, 50,000 cycles
     - none at seeds 1 to 48
     - none at seeds 1 to 48

Each run still loses a few write cycles, in which every ready row lies on the
reader's bank, and the rows that these cycles leave behind stay staged. In the
stall that remains, a port's older row waits 14 cycles behind full ports while
two one-row frames pass it, and a third one-row frame finds both held
descriptors taken while the reader keeps the older row's bank for four cycles.

A port goes on accepting words while both of its staged rows are full. A row
that completes with no free staged row stays in the packing row, which then
holds one more word register, and ``mac_rx_ready`` falls only when such a row
cannot leave. The saturating workload (``make bench-rate``) gave the results
below. At commit ``156c1dc`` a last row waited behind all older rows of its
port, and neither the second class nor the bank preference existed.

.. list-table::
   :header-rows: 1

   * - Result
     - Commit ``156c1dc``
     - Commit ``ad127ac``
   * - stalled port-cycles
     - 23 of 384,000
     - none
   * - words taken by the lowest group
     - 47,994 of 48,000 (group 1, 27.1966 GB/s)
     - 48,000 of 48,000 (27.2000 GB/s)
   * - rows read by the lowest group
     -
     - 12,000 of 12,000 (27.2000 GB/s)

These results are those of seed 1. The second class makes no assumption about
the reader's next bank. A row for a new cell is never blocked, and the reader
can block only one of two rows on different banks, so a full port outside the
class has a writable row in the next cycle as long as its rows stay ready.

Release 1.1 (run r13) has an earlier second class, a full port that would have
no writable row if the reader stepped to the next bank. The reader does that
only inside a cell. At a cell end it moves to the start bank of the next cell,
and at a frame end to that of the next frame. At seeds 9, 12, 13, 14 and 20 of
1 to 24 it moved onto the one bank that held every ready row of a full port, in
the cycle in which that port completed a row. The row could not leave,
``mac_rx_ready`` fell for one cycle, and the group took 47,999 of 48,000 words
(27.1994 GB/s), so the workload failed (runs r12 and r13). With the present
class ``test=workload`` passes at all 24 seeds with no stalled port-cycle.
Note that the write rate equals the arrival rate at full load, so the arbiter
must find a writable row at every deadline. The 24 seeds show that it does for
their traffic, which is evidence but not proof for all traffic.

Read pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - ``sw_req_valid`` and ``sw_req_ready`` high at the pins, the request
       register loads
   * - 1
     - the descriptor head gives head cell and start bank, the bank address
       registers (one copy per slice) load
   * - 2
     - the four macros of the bank capture the address
   * - 3
     - macro data, 4:1 bank mux, the row register at the north edge loads
   * - 4
     - ``sw_row_valid`` high with row 0

The latency is four cycles, against the specification's bound of five. The
spare cycle is kept for one extra register on the address fan-out or the mux,
should placed timing need it. The link entry of the next cell is read while the
current cell is read out.

Descriptor queues
~~~~~~~~~~~~~~~~~

Each port keeps its frame descriptors in a ring of ``DESC_DEPTH`` entries
(cell, start bank, bytes and a discard bit, 23 bits), written in the order in
which frames end. A discarded frame keeps its cell count in place of its
bytes. Two head registers hold the oldest good frame, which the reader stages
ahead of its request, and the oldest discarded frame, which the reader takes for
release. Each head is refilled from the ring in the cycle in which it is taken,
by a search in ring order from the tail, so a good frame behind any number of
discarded ones reaches its head at once, and the other way round. The two
searches share one read of the ring, the good head first, and a discarded head
that loses it waits a cycle.

The tail marks the oldest entry in use and passes one free entry per cycle.
An entry taken past an older one therefore stays held until the tail reaches
it, and a port's held entries count in its R_RDY rule (Interface
specification, Credit rules), so a push always finds its entry free. Without
discarded frames both kinds leave in ring order and no entry is held. The
ring's assertions check that a push finds its entry free and that the span
from the tail to the write pointer equals the frames waiting, the two heads and
the held entries.

Linker and free lists
~~~~~~~~~~~~~~~~~~~~~

The two link RAMs hold one 64-bit entry per cell, with even cells in
``u_link_ram0`` and odd cells in ``u_link_ram1``. An entry contains the next
cell of its chain and the start bank of that cell. A frame writes a link entry
only when it links a successor cell, because per-frame fields are kept in the
descriptor.

Free cells form two lists, one per parity, and each list is chained through the
link RAM of its parity. Each list keeps its head, two prefetched cells with
valid bits, its tail and its free count in registers. The lists follow these
rules:

- Allocations alternate between the lists. When the list whose turn it is has
  no cell, the other list gives the cell.
- A cell released in the cycle of an allocation goes straight to that
  allocation, whatever its parity. A release therefore writes the RAM only in a
  cycle without an allocation, and there is at most one link-RAM write per
  cycle over both RAMs.
- Any other release is appended to the list of its parity. If the tail is in
  the register window and a register is empty, the cell goes into the first
  empty register. Otherwise the entry of the tail is written through the
  shared write stage.
- A prefetch reads the entry of the last valid register and not that of the
  tail, with one read in flight per list. When a prefetch lands while the
  register window still has room, its next-cell field addresses the next read
  straight from the RAM output (a chained prefetch). One list alone can thus
  refill one cell per cycle.
- A prefetch whose address matches a write still in the write stage takes that
  data instead of the RAM output. The macro returns the old word when a read
  and a write hit the same address in one cycle, and a staged write reaches the
  macro one cycle after it was staged.
- A plain prefetch has priority over the chain read of the reader on the read
  port, and a chained prefetch gives way to it. The reader needs one read per
  cell and has three cycles of slack.
- A cell counts as free, for allocation and for credit, from the cycle in which
  its release is committed.

Link-RAM writes pass through one registered write stage shared by both RAMs.
The plan gave each RAM a two-entry write queue. With writes limited as above, a
queue holds no more than one write, as the linker model confirms, and one stage
is enough.

The linker model, which has no chained prefetch, found that with one parity
empty the other list gave one cell every two cycles once its three registers
were spent. This halves the rate of one-row frames. The chained prefetch
removes that case.

Credit accounting
~~~~~~~~~~~~~~~~~

Each port keeps a credit count and counts of held cells, borrowed cells and
queued frames, which are defined in the Interface specification. Each
outstanding credit reserves ``cells_per_credit`` cells and one descriptor,
because the far end may spend any credit on a frame of the largest legal size.
At EOF a frame keeps the cells it used and returns the rest. A frame that grows
past ``cells_per_credit`` cells is cut and discarded.

The credit count does not exceed the login credits, which ensures that an R_RDY
answers only a frame received. A larger grant is used through a new login that
advertises more login credits. The counters of all four ports are updated in
one cycle from frame starts, EOFs, releases, R_RDYs and grant changes. The
R_RDY rule counts the frame in progress as a queued frame, because that frame
needs a descriptor at its EOF. Otherwise an R_RDY sent during a frame would let
the far end run the descriptor queue past ``DESC_DEPTH``. For the same reason
it counts the entries that the descriptor ring holds behind an older frame
(see Descriptor queues).

A receive data field size or base share that you write takes effect at the next
link bring-up of the port. A reservation is then returned at the size at which
it was taken. A base share that grows is applied only when the commitments of
the group still fit the pool. For this check, each of the four ports counts as
the larger of its base share plus grant and its held cells, with the new base
share, and the sum must not exceed the pool. A ``PORT_CFG`` or ``BASE_SHARE``
write that you issue is forwarded to the partition only while the group has no
grant request from the multiply-divide unit, no evaluation in the ledger and no
grant write awaiting its acknowledge. The request waits at least eight cycles
before the ledger takes it, so a write forwarded just before the request is
applied before the ledger's sum reads the group's base shares. Two cases are
not covered by this hold. The multiply-divide unit reads the base share of
local port 0 while the previous group is evaluated, so a write there can still
give that port a grant sized for the old base share, although within the pool.
A base share written earlier and applied by a link request that the MAC raises
during an evaluation can also meet a grant sized for the old base share, and
then the group's base shares and grants can exceed the pool until the port is
evaluated again (Design review, R59). A held write waits up to about 260 core
cycles for its acknowledge, against about 24 before the fix.

Top ``bcp_top``
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Contents
     - Planned
     - Synthesized
     - Registers
   * - RTT timers
     - ``u_rtt`` (one per group)
     - four 24-bit timers, started by ``mac_echo_tx`` and stopped by
       ``mac_echo_rx``, and the last measurement of each
     - 4,500
     - 6,521
     - 1,664
   * - multiply-divide unit
     - ``u_muldiv``
     - wanted credits and grant request, one port at a time, iterative divider
     - 3,000
     - 1,012
     - 303
   * - lending ledger
     - ``u_ledger``
     - per group, lendable cells and the sum of what each port may hold
     - 2,500
     - 3,870
     - 1,180
   * - register port
     - ``u_regs``
     - four-phase handshake on ``reg_clk``, synchronized into ``clk``
     - 4,000
     - 3,138
     - 989
   * - bus stages
     - ``u_bus0`` to ``u_bus7``
     - per group, the configuration and grant buses east, the partition's
       inputs, its status, and the status probe east and back west
     - 2,000
     - 8,922
     - 3,565
   * - top level
     - ``bcp_top``
     - reset register, clock gates, and the inverters that the optimization
       leaves at the units' borders
     - none
     - 1,417
     - 1
   * - total
     -
     -
     - 16,000, corrected to 25,000
     - 24,961
     - 7,702

The synthesized counts come from a synthesis that keeps the cells of each unit
apart while it optimizes across unit borders (``make top-units``, RTL at
``7669011``). Its total is the same as that of the flat synthesis in the layout
flow. The unit rows add up to 24,880 cells, 81 fewer than the total, because
synthesis reports the clock gates and synchronizers as modules of their own and
the rows do not count them by instance. The 64 clock gates inside the RTT
timers (96 cells) are in no row.

The configuration and grant buses run east from the register port along the
strip, and each stage forwards only the writes of its group. Status returns
west the same way.

The plan counted each bus stage as one register stage on the configuration bus.
A stage also registers the grant bus, the configuration, grant and status
inputs of the partition, and the status probe twice (once on its way east and
once on its way back). These fields add up to about 450 registers a stage,
which accounts for the count without any duplication. The RTT timers keep the
last measurement of each port beside the running count, which the plan left out
of its estimate. The multiply-divide unit is smaller than planned because its
divider is iterative. These differences account for the corrected total in the
table.

The grant request is max(0, credits x ``cells_per_credit`` - base share). The
ledger lends against the active base shares only, and counts each port as the
larger of its grant and its borrowed cells. A cut grant keeps its old value in
the sum until ``stat_lend_ack``, and the borrowed count taken after the cut is
then used. The ledger writes one grant per group at a time and waits for its
acknowledge. A request that does not fit is clipped to the whole credits that
the remaining cells allow.

Reach
-----

A port keeps its link at full rate while its credits cover the round trip. It
can have at most ``DESC_DEPTH`` frames queued or in flight, and at most
(base share + grant) / ``cells_per_credit`` credits. The table uses these
figures:

- data rate 6.4 GB/s (64GFC),
- 10 us of round trip per km of fibre,
- each frame takes its payload plus 60 bytes of link time (header, CRC,
  delimiters and six fill words),
- the receive data field size equals the payload size, which sets
  ``cells_per_credit``,
- the port may hold up to 205 cells, the pool less one maximum-size frame
  (17 cells) for each of the other three ports,
- full rate needs n credits for a round trip of (n - 1) frame times, and the
  R_RDY latency of the block (a few cycles) is left out.

.. list-table::
   :header-rows: 1

   * - Payload (bytes)
     - Cells per credit
     - Frame time (ns)
     - Credits from 205 cells
     - Reach at depth 8
     - Reach at depth 12
     - Reach at depth 16
     - Reach at depth 24
   * - 256
     - 3
     - 49.4
     - 68
     - 35 m
     - 54 m
     - 74 m
     - 114 m
   * - 512
     - 5
     - 89.4
     - 41
     - 63 m
     - 98 m
     - 134 m
     - 206 m
   * - 1024
     - 9
     - 169.4
     - 22
     - 119 m
     - 186 m
     - 254 m
     - 356 m (22 credits)
   * - 2112
     - 17
     - 339.4
     - 12
     - 238 m
     - 373 m (12 credits)
     - 373 m (12 credits)
     - 373 m (12 credits)

Each kilometre at 64GFC needs about 30 credits of full-size frames. The
descriptor depth, not the pool, therefore sets the reach of all but the largest
frames. The 24-bit RTT timer counts up to 19.7 ms, far beyond any of these
links.

Floorplan
---------

Partition
~~~~~~~~~

The partition is about 162 um wide and 186 um high, with the area and
utilization given under `Budgets`_. It is divided into three bands.

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Contents
   * - north
     - about 54 um
     - egress reader, descriptor queues, linker with its two link RAMs, row
       output registers along the north edge
   * - middle
     - 84.4 um (two macros)
     - frame store as four slice units, banks 0 and 1 in the north row, banks 2
       and 3 in the south row
   * - south
     - about 48 um
     - the four port packers in port order under their MAC pins, write arbiter,
       credit unit

A slice unit contains the four banks of one 64-bit slice. Each of its rows
holds a macro in MY (pins east), a pin channel of about 6 um and a macro in R0
(pins west), and all four banks of the slice face one channel. Write data, the
bank mux of the slice and hold buffers stay in that channel. Only bank
addresses cross the units, from registers replicated per slice. The four units
are 39.4 um wide each and span 159.0 um of the partition width with the gaps
between them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - south
     - ``mac_`` streams, ``mac_rrdy`` and ``mac_link_`` in port order, ``cfg_``,
       ``lend_``, ``stat_`` and ``scan_``, ``clk`` at the middle
   * - north
     - ``sw_row_``, ``sw_req_``, ``sw_cred_``

Partition signals are routed on M1 to M6.

Top
~~~

The eight partitions are placed in one row along the north edge of the top,
with group 0 in the west and 10 um channels between them. A strip about 35 um
high runs along the south edge. It contains the RTT timers and the bus stage of
each group under its partition, and the register port and the multiply-divide
unit at its west end. The outline is derived under `Budgets`_, and its aspect
ratio is 6.0:1.

Global placement leaves a register that sits between a distant source and a
partition pin anywhere along that wire, since the wire is equally long wherever
the register stands. The partition's budget counts only the wire after the
register, so after global placement each bus-stage register that drives or
samples a partition pin is moved under that pin, together with the buffers and
inverters between them. The scan chains are then stitched on the new locations.

MAC pins are placed on the south edge under their partition in port order,
switch-core pins on the north edge above their partition, and the register
port on the west edge. ``clk`` enters at the middle of the south edge. Top
signals are routed on M1 to M7 and may cross the partitions on M7. M8 and M9
carry power only.

Power grid
----------

The partition grid has M1 and M2 rails and M5 and M6 straps. The M5 straps
cross the macros to reach their M4 supply pins. The supply pins of the
partition are its M6 straps, 34 for VDD and 35 for VSS, 0.288 um wide and
running across the whole width every 5.4 um. The top adds M7 straps that land
on those pins, and an M8 and M9 mesh of 2 um straps every 6 um for each net,
1 um apart. That
is the widest strap that the DRC deck allows on M8 and M9 (M8.W.5, M9.W.5) at
its least spacing between wide straps (M8.S.8, M9.S.8), and sign-off DRC finds
no marker on the mesh in run r09. Power enters through bumps modelled as one VDD
and one VSS site every 50 um on each axis, each a 16 um pad on the M9 straps.
The drop from the bumps to the cells is split between the levels as given under
`Budgets`_, which leaves the top 17.5 mV on each net at 0.7 V.

Current
~~~~~~~

The drop is analysed at the typical corner (0.7 V), where a partition draws
110.2 mW (run r03), or 157 mA on each net. The memories take 100.2 mW of that,
because the IR analysis adds an estimate for full rate to each of them (3 mW to
a 256x64, 2 mW to a 128x64). The frame-store band, 84.4 um by 159.0 um (the
outline of the 16 memories in the layout of run r09), draws 88.5 mW, or
6.6 W/mm2 against 3.7 W/mm2 for the partition as a whole. Each M6 pin over the
band thus feeds 8.1 mA, against 4.6 mA on average.

M7 straps and vias
~~~~~~~~~~~~~~~~~~

The drop analysis uses the resistances of the PDK, whatever set_layer_rc states.

.. list-table::
   :header-rows: 1

   * - Element
     - PDK value
     - On the top
     - Resistance
   * - M6 pin
     - 0.38 ohm/sq
     - 0.288 um wide
     - 1.32 ohm/um
   * - M7 strap
     - 0.401 ohm/sq
     - 0.544 um wide
     - 0.74 ohm/um
   * - V6 array, M6 pin to M7
     - 8.2 ohm per cut
     - 28 cuts, 4 by 7 at 0.078 um
     - 0.29 ohm
   * - V7 array, M7 to M8
     - 8.2 ohm per cut
     - 182 cuts, 26 by 7 at 0.078 um
     - 0.045 ohm
   * - M8 or M9 mesh
     - 0.401 ohm/sq
     - 2 um every 6 um
     - 1.2 ohm/sq for each net

M7 allows no strap wider than 0.544 um (the widest entry of its width table),
and only the pitch and the via arrays are left to choose. The default V6 arrays
of pdngen place cuts 34 nm apart where the DRC deck requires 45, and the arrays
of run r04 (cut pitch 0.34 by 0.08 um) kept 6 of the 28 cuts that fit. All M6
to M7 and M8 to M9 connections are therefore given a -cut_pitch.

Over the band the current runs along each pin at 0.051 mA/um. With the straps
of one net every P um, a pin drops 0.051 mA/um x 1.32 ohm/um x P²/8 between two
straps. Each V6 array then carries 0.051 P mA, and each M7 strap carries that
current at most 2 um to the nearest M8 strap of its net.

.. list-table::
   :header-rows: 1

   * - Straps of a net, V6 array
     - M6
     - V6
     - M7
     - Sum
   * - every 10.8 um, 6 cuts (r04)
     - 1.0 mV
     - 0.75 mV
     - 0.8 mV
     - 2.6 mV
   * - every 5.4 um, 28 cuts
     - 0.25 mV
     - 0.08 mV
     - 0.4 mV
     - 0.7 mV

The top lays a VSS and VDD pair every 5.4 um over each partition. This keeps
the part of the drop within the band at 0.7 mV and leaves the rest of the
budget to the mesh. The straps cover a fifth of M7 over the partitions. Top
signal routes use M7 only in the strip, and at the global route of run r06 they
took 0.49% of its tracks, with no overflow on any layer.

How sign-off draws a partition's current
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command takes each partition's power from the partition's own run
and draws it through one terminal for each net at the centre of that net's pins
(81 um from the partition's west edge). The terminal joins each M6 pin at one
point, the pin's midpoint on the partition's vertical axis, and the pins share
the current about evenly (4.3 to 5.2 mA each on VDD in run r04). Nothing inside
the partition is modelled at the top, since the partition's own run covers it,
fed at all of its M6 pins.

That leaves out where the partition draws its current, which is along the whole
of each pin and more over the frame-store band (8.1 mA a pin) than elsewhere.
The command cannot represent the band's density, because a partition's power is
set only as a whole and its pins share it evenly. The project's check of the
top's drop with the partition currents in place stands in for it (see `Top
drop with partition currents`_). In run r04 3.1 mA of each
VDD pin ran 2.8 um along M6 to the nearest strap (11.3 mV, half the drop
reported), and 2.5 mA crossed a 6-cut array there (3.4 mV).

One VSS and VDD pair is therefore centred on the axis of each partition, with
the strap centres 0.32 um either side of it. The rest of the drop lies in the
mesh between the pads and the axis, which can be up to 25 um from the nearest
pad column of its net. The straps are core straps that run the height of the
die. Straps of a macro grid cut the core straps and left stubs above the
partitions, which pdngen fed with M8 slivers 0.12 um apart.

OpenROAD's drop analysis (analyze_power_grid) at the bump feed points, with
each partition at the power given under `Current`_, gave the VDD figures below
for trial grids on the placement of run r04. In these trials the straps over
the partitions were in a macro grid. The analysis read 3.36% on the grid of
r04, where sign-off read 3.37%. The drop analysis of the layout tool spreads
the current of a partition evenly over its pins and read 0.42%, and it cannot
stand in for sign-off here.

.. list-table::
   :header-rows: 1

   * - M7 over the partitions (0.544 um)
     - VDD drop
   * - every 10.8 um, 6 cuts (r04)
     - 3.36%
   * - every 5.4 um, axis midway between a net's straps, 28 cuts
     - 2.42%
   * - every 10.8 um, a pair on the axis, 28 cuts
     - 1.56%
   * - every 5.4 um, a pair on the axis, 28 cuts
     - 1.52%
   * - every 2.7 um, a pair on the axis, 28 cuts
     - 1.41%

On the routed top of run r06, with these straps as core straps, the drop read
as follows.

.. list-table::
   :header-rows: 1

   * - Analysis
     - VDD
     - VSS
   * - OpenROAD (analyze_power_grid)
     - 1.51%
     - 1.40%
   * - sign-off
     - 1.51% (10.6 mV at ``u_group7``)
     - 1.42% (9.9 mV at ``u_group4``)

Once a pair sits on the axis, the pitch matters little to sign-off. The pitch
is set by the part of the drop within the band, derived above.

Top drop with partition currents
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's check ``make ir-band`` (``scripts/ir_band.py``) gives each M6 pin
of a partition the current of the cells and memories that it feeds, from the
partition's power report of the sign-off run, with each memory's full-rate
estimate spread over its outline. It solves the top's grid from the partition
pins and the strip's M6 straps through M7, M8 and M9 to the bump points, with
the resistances that the layout flow sets (0.38 to 0.40 ohm/sq on M6 and M7,
0.34 and 0.36 ohm/sq on M8 and M9, 6.3 to 8.2 ohm per cut). The top's own cells
are lumped onto the nearest node of its M6 straps. The power totals must match
those of the sign-off drop analysis within 1%, and the check fails on any input
that it cannot read. It leaves out the drop below M6 in the strip and the
drop inside the partitions, which the partition's own analysis counts.

.. list-table::
   :header-rows: 1

   * - Currents at the partition pins
     - VDD
     - VSS
   * - as drawn inside the partition
     - 0.69% (4.84 mV over ``u_group0``)
     - 0.64% (4.47 mV over ``u_group0``)
   * - shared evenly over the pins
     - 0.30% (2.13 mV over ``u_group5``)
     - 0.51% (3.55 mV over ``u_group0``)

The figures are from the layouts of run r09. The pin currents of ``u_group0``
run from 0.15 to 9.04 mA on VDD (mean 4.64 mA). The worst VDD node lies over
``u_linker.u_link_ram1``, since each link RAM draws 6.7 mW in 8.4 by 33.6 um.
In this model the partition currents in place add 0.39 points to the worst VDD
drop and 0.13 points on VSS. The check
fails with the currents scaled by five (3.46%) and with the M7 straps over the
partitions taken out.

Clocking
--------

The core clock runs as a balanced binary trunk along the strip, from the pin to
one tap at the clock pin of each partition (three levels for eight taps).
Inside the partition, the clock pins of the macros join the register tree as it
is built, and 45 ps of skew is allowed there against 30 ps at the top. The tree
builder uses that room to clock the memories ahead of the registers. The hold
time of the memories is then met by the clock-to-output delay of the launching
register rather than by buffers. The long clock-to-output delay of the memories
leaves ample hold on their outputs, and the read cycle gains the time by which
the memories lead. Clock gates (``bcp_clock_gate``, test enable on
``scan_en``) cover the staged rows, descriptor entries, configuration registers
and RTT timers. ``reg_clk`` serves the register port alone, and all crossings
use ``bcp_sync``.

The port budgets of the top count from the mean clock arrival at the registers
of the top, and those of the partition from the mean at its registers. In flat
timing the mean is taken over both, and nine registers in ten are inside the
partitions. The two levels therefore agree only when the mean register of each
partition is clocked together with that of the strip. The timing view of the
partition gives the top its earliest and latest register
(``min_clock_tree_path`` and ``max_clock_tree_path``), and the tree builder of
the top places each clock pin against the latest one, about 50 ps after the
mean. The hand-off also contains ``bcp_group.latency``, the mean
register latency at each corner for each clock slew in the view's table.
It is measured on the routed partition, in the same session as the view of that
corner. The top then delays its strip and gives each partition's clock pin a
feed of its own:

#. After the tree is built, a ladder of BUFx12f buffers behind the root buffer
   delays the strip's whole tree, one buffer at a time, until the strip's mean
   register at SS comes no earlier than 580 ps on the flow's estimate. A
   second ladder of as many buffers from the root's net gives the feeds their
   taps, about one buffer's delay apart (15.7 ps at SS in run r15). No feed taps the
   strip's ladder or the root's net, so that a feed's load never moves the
   strip, and rungs that feed nothing are taken out.
#. Each pin then gets a chain of one to ten buffers from a net of the tree or
   of the feeds' ladder up to 700 um away along the strip. The buffers stand
   evenly spaced on the way from the net's driver to the pin, no more than 70
   um apart, and the last stands below the pin, so that the pin's slew stays
   within the view's latency table and no pin hangs at the end of a leaf
   wire. For each number of buffers the nets whose arrival best fits it are
   tried, and the buffers are sized one at a time. The feed kept is the one
   whose registers lie nearest the aim at both corners. Once every feed is in
   place, each is sized again, since a feed chosen later may load the net of
   one chosen earlier. A feed still more than 5 ps from the aim then gets its
   net and chain chosen again with every other feed in place, since sizing
   cannot bring a chain early once its net comes late, and all feeds are sized
   once more.
#. The tree's trunks and the feeds are routed on M6 and M7.
#. The ECO times the routed top on OpenROAD's extraction of its DEF, with the
   extraction rules and via resistances that the sign-off command uses, since
   the sign-off command extracts with OpenROAD. On that extraction the feed
   buffers are sized again within the tree's threshold voltage, the ECO mends
   and reroutes, and after the layout is extracted again their threshold
   voltage is trimmed, which keeps their footprint and needs no new routing. A
   second pass then mends what the trim, or the register nearest the mean on
   the mended tree, left short.

Until the ECO the aim is 6 ps after the strip's mean register at both corners,
on the estimate before routing; in the ECO it is the strip's mean itself. On
the layout of commit ``1828642``, which aimed at 0 ps throughout, the sign-off
command's extraction put the strip's mean register 16.9 ps later at SS and 15.2
ps later at FF than the flow's extraction did, and the partitions' registers
2.1 to 10.7 ps less late than that. The layout tool's own extraction of the
same layout, with the same rules and via resistances, gives the strip's trunk
nets 3 to 10% less capacitance than OpenROAD's (third build of run r15: the
strip's mean register at 578.4 ps against 594.3 ps at SS), and feeds made
mostly of cells move less than the strip's long trunk wires. The fixed aim
covered that only on average: in run r15 ``u_group4`` ended 12.8 ps before the
strip at SS on the sign-off extraction while the flow's put it 6.2 ps after.

The strip is delayed because the tree builder sets its latency, and the feeds
of the end partitions, about 640 um from the root, reach it only while the
strip is slow enough. Without the ladder, the tree of run r14 gave the strip 7
to 14 levels of buffers instead of 9 to 19, and its mean register came at
531.6 ps at SS after the tree, against 572.2 ps in run r13 and 582.4 ps in a
development build. The feeds of ``u_group0`` and ``u_group7`` could then hang
only on leaf nets, and on the sign-off extraction ``u_group7`` came 17.2 ps
after the strip at SS and ``u_group0`` and ``u_group7`` 15.2 and 18.7 ps after
it at FF (Design review, R50). The aim of 580 ps lies at the latency of the
builds whose feeds balanced. On the placement of run r14 the ladder then takes
four buffers, both end feeds start from the feeds' ladder, and with the ECO on
the sign-off extraction the partitions' registers lie within -1.1 and +6.1 ps of
the strip's at SS and within -4.3 and +12.1 ps at FF on that extraction (sixth
build of run r15). On the placement of release 1.2 (run r16) they lie within
-3.1 and +0.4 ps at SS and -2.0 and +4.4 ps at FF.

A partition with a long wire to its pin ends later at the fast corner than at
the slow one, because wire delay does not scale between the corners as cell
delay does. The balance limits follow from the sign-off rule that registers on
port paths lie within 30 ps of the mean. The registers of the partition spread
over 20.6 ps at SS and 18.2 ps at FF, and the latest lies 10.4 ps and 9.9 ps
after their mean (clock-tree check of run r09, on the sign-off command's
extraction). The mean of a partition may therefore lie up to 19 ps from that of
the strip at SS, and up to 20 ps at FF, before one of its port registers leaves
that window. The project's clock-tree check holds 10 ps at SS and 15 ps at FF,
inside those bounds. Flat timing over both netlists, with the parasitics of
each copy, must also pass by itself.

Scan
----

The design uses full scan. Flops are swapped for scan flops after the
floorplan, and chains are stitched by location after a first placement. Each
partition has four chains of about a quarter of its flops each. The top has 37
chains, in which chain 4g+k is chain k of group g and chains 32 to 36 belong to
the top logic. No chain ends on the first stage of a synchronizer, which keeps
the last flop of a chain from capturing an asynchronous input.

Within a chain, the flops behind one clock gate are stitched one after another
in placement order, and the gates follow in the order in which the placement
walk reaches them. Neighbours in a chain are then on the same branch of the
tree, usually on the same leaf buffer. A shift path from ``QN`` to the next
``SI`` has no logic, and at FF it keeps about 13 ps of hold slack on a shared
leaf (30 ps clock-to-output, 7 ps hold, 10 ps uncertainty). Hold repair at the
partition's margin (see `Budgets`_) leaves such a path alone. When the chains
of run r03 were stitched by location alone, they stepped from the branch of one
gate to that of another at most of their flops, and 7,010 hold buffers were on
shift paths.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
     - Derivation
   * - core period
     - 1,176 ps at SS, 0.63 V, 100 C
     - requirement
   * - uncertainty
     - 35 ps setup, 10 ps hold
     - requirement
   * - derates
     - 5% on cells and nets, 10% on macros
     - the macros have a typical view only
   * - uncertainty at the memories' clock pins
     - 35 ps setup, 15 ps hold
     - a figure set on a pin takes the place of the clock's there, so setup
       keeps the clock's 35 ps; hold is 10 ps of the clock, plus a tenth of
       the 50 ps hold of the typical-only view
   * - repair margins
     - partition 7 ps hold, top 20 ps setup and 10 ps hold
     - flat hold inside a partition must keep 6.3 ps, and repaired to 5 ps the
       partition kept 6.2 ps there (run r13). Its ports take their margin
       from their input delays. The top's scan outputs kept 0.2 ps of hold on
       the sign-off extraction when repaired to 5 ps (first development build
       of run r14). At the top, the
       worst paths run from the MAC ports into the partitions. The setup that
       the partition's view asks at those pins grew by up to 38 ps between
       the layouts of runs r09 and r11, and a 3 ps margin left 0.7 ps at
       sign-off in run r11 (see `Port spend`_). The clock-tree limit also
       lets the registers of a partition sit 10 ps from the strip's at SS,
       which flat timing sees and the top's own timing does not.
   * - MAC data input delay in the partition
     - two buffers behind each ``mac_rx_data`` port buffer
     - each input reaches about twelve registers and may arrive 30 ps before
       the clock, and is delayed once ahead of its fan-out
   * - frame-store read cycle
     - about 450 of 1,176 ps
     - macro 218 ps + 10% = 240, mux and 80 um of wire about 150, setup 25,
       uncertainty 35 (estimate, typical SRAM view)
   * - read latency
     - 4 of 5 cycles
     - `Read pipeline`_
   * - MAC and R_RDY ports, top
     - 470 ps outside, 671 ps inside
     - 1,176 - 470 - 35
   * - MAC and R_RDY ports, partition
     - inputs 620 ps outside (521 ps inside) from 30 ps before the clock,
       outputs 760 ps outside (381 ps inside)
     - the top's 470 plus its spend before the pins and a margin
       (`Port spend`_), with all MAC outputs registered at the partition pin
   * - switch-core ports, top
     - 590 ps outside, 551 ps inside
     - 1,176 - 590 - 35
   * - switch-core ports, partition
     - inputs 690 ps outside (451 ps inside) from 40 ps before the clock,
       outputs 860 ps outside (281 ps inside)
     - the top's 590 plus its spend before the pins and a margin
       (`Port spend`_), with all outputs registered at the pin
   * - strip ports, partition
     - 470 ps outside, 671 ps inside
     - registered in the bus stage of the group, under the partition
       (`Port spend`_)
   * - register port
     - 4.5 ns of 10 ns
     - requirement
   * - clock-domain crossings
     - 1.176 ns maximum delay
     - one core period on all paths from ``reg_clk`` to ``clk`` and back
   * - static IR drop
     - 2.5% top, 0.5% partition
     - 3% in total. Before the top grid was sized for the band, it read about
       2.7% at the band, and the partition about 0.2%.
   * - partition area
     - 30,100 um2 at 56%
     - 11,800 um2 of macros plus about 5,100 um2 of cells
   * - top outline
     - 1,390 x 231 um
     - 8 x 162 + 7 x 10 um of channels plus edges, 186 + 35 um plus edges
   * - SLVT
     - at most 32% of cells per level
     - requirement, LVT first
   * - cell ceilings
     - 52,000 partition, 32,000 top
     - twice each estimate of the plan (26,000 and 16,000), to stop a runaway
       netlist. The utilization check
       holds the outline.

Port spend
----------

A partition budget must hold what the top spends between its own budget and the
partition pin. Otherwise each level can close to its own budgets while the two
fail together in flat timing. You measure that spend with ``make port-spend``.
It times every pin of the eight partitions flat, on the sign-off command's
netlists and extraction, and times the partition alone with its own
constraints. At each pin, the budget that the flat path asks of the partition
is the partition's own budget plus its own slack less the flat slack. That
budget holds the top's port buffer, hold cells and wire, and also the clock
terms that the partition's own timing does not see. The registers of a
partition are clocked through about 550 ps of the top's tree at SS against 235
ps of their own, and an input budget counts from the late arrival at the mean
register with no common path credited back. The check fails where a pin asks
more than the partition's budget gives, at SS for setup and at FF for hold.

The budgets are derived from the spend on the layouts of release 1.1
(``make port-spend`` on the layouts of run r13, commit ``8ab55c3``). The spend
runs between the top's port, or the strip register, and the first or last cell
of the partition, so it includes the wire on both sides of the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top's budget
     - Spend at SS, max and mean
     - Largest part
     - Asked of the partition
     - Partition budget
   * - MAC inputs
     - 470 ps
     - 110.2 ps, 41.1 ps
     - port buffer 60.5 ps, hold cells 45.1 ps
     - 600.7 ps, -24.2 ps at FF
     - 620 ps, -30 ps
   * - MAC outputs
     - 470 ps
     - 86.9 ps, 60.9 ps
     - port buffer 69.6 ps
     - 593.2 ps
     - 760 ps (below)
   * - switch-core inputs
     - 590 ps
     - 43.0 ps, 23.6 ps
     - port buffer 42.4 ps
     - 666.9 ps, -32.9 ps at FF
     - 690 ps, -40 ps
   * - switch-core outputs
     - 590 ps
     - 173.4 ps, 71.4 ps
     - hold cells 139.1 ps
     - 782.1 ps
     - 860 ps (below)
   * - ``cfg_*``, ``lend_*``
     - strip register
     - 473.0 ps, 112.9 ps
     - other cells 422.4 ps
     - 590.2 ps
     - 470 ps
   * - ``stat_*``
     - strip register
     - 666.9 ps, 98.8 ps
     - other cells 604.1 ps
     - 733.1 ps
     - 470 ps

Each MAC and switch-core setup budget is the largest figure asked plus at
least 10 ps, rounded up to a multiple of 10 ps. Each hold budget is the
earliest arrival asked less at least 5 ps, rounded down to a multiple of 10
ps. The worst MAC input of a copy moved by up to 10.6 ps between the two tops
of run r11, which is the spread of the top's spend between builds. The clock
feed of release 1.1 moves the registers of the end partitions within the
clock-tree limits, which the budgets of release 1.1 had not allowed for: in
run r13 one MAC input asked 600.7 ps against 600 ps (``u_group0``
``mac_rx_err[0]``) and three switch-core inputs a hold budget of -32.9 ps
against -30 ps (``u_group7`` ``sw_req_port[1]``). The setup that the partition
asks at its MAC inputs moves by tens of ps between builds, because its repair
works only to its own budget and leaves the rest as placement gives it.

The strip ports asked more than 470 ps in run r13 because the bus registers
stood far from their partitions. The registers of ``u_bus0`` lay between x =
107 and 1,018 um, and those of ``u_bus7`` between 539 and 1,248 um, against 12
to 174 um and 1,216 to 1,378 um for their partitions. The strip budget stays at
470 ps, since the partition keeps only about 45 ps of setup at its strip inputs,
and the top now places each bus register that meets a partition pin under that
pin (Floorplan, Top).

On the layouts of run r14 every interface keeps its budget. The MAC inputs ask
at most 577.9 ps and the MAC outputs 582.7 ps, the switch-core inputs 656.5 ps
and a hold budget of -30.6 ps, the switch-core outputs 691.0 ps, and the strip
ports 242.7 ps (``cfg_`` and ``lend_`` inputs) and 141.2 ps (``stat_``
outputs).

With the strip's clock ladder (see `Clocking`_) the feeds part from the
strip's tree at its root, so a path from a partition's register to a top
output shares only the root buffer with the register that the budgets count
from. The 5% derates then act on about 380 ps of clock on each side at FF, and
the top puts hold cells behind the partitions' MAC and switch-core outputs. On
the builds of run r15 these outputs asked 619.6 to 647.3 ps against 610 ps and
828.3 to 842.9 ps against 820 ps. Their budgets were therefore derived again
from those builds, as the largest figure asked plus the spread between the
builds (27.7 and 14.6 ps), rounded up to 10 ps: 680 ps for the MAC outputs and
860 ps for the switch-core outputs. The partition kept 251 and 106 ps of setup
at those pins with the old budgets, so it still closes.

On the layouts of run r16 every interface keeps its budget. The MAC inputs ask
at most 581.0 ps and a hold budget of -16.2 ps, the MAC outputs 605.3 ps, the
switch-core inputs 660.3 ps and a hold budget of -22.4 ps, the switch-core
outputs 836.3 ps, and the strip ports 213.6 ps (``cfg_`` and ``lend_``
inputs) and 282.6 ps (``stat_`` outputs).

On the layouts of run r19 the top put four hold cells (139.5 to 158.6 ps at SS)
behind a MAC output of ``u_group0``, ``u_group5`` and ``u_group6``, and those
outputs asked up to 709.8 ps against 680 ps. The hold cells follow the clock
terms at FF, which differ from build to build, so the MAC-output budget is
derived from the parts of the spend instead: the top's 470 ps, at most 87 ps of
port buffer and wire (86.9 ps in run r13, 84.7 ps in run r19 where no hold cell stood), and room for
five hold cells of about 40 ps each at SS, 760 ps in all. The partition kept
167.2 ps of setup at these pins against the 680 ps budget (run r19), so it
still closes with about 87 ps.

On the layouts of release 1.4 with this budget every interface keeps its
budget (run r20). The MAC inputs ask at most 579.7 ps and a hold budget of
-21.7 ps, the MAC outputs 709.8 ps, the switch-core inputs 667.1 ps and a hold
budget of -26.6 ps, the switch-core outputs 850.3 ps, and the strip ports
264.9 ps (``cfg_`` and ``lend_`` inputs) and 264.8 ps (``stat_`` outputs).

On the layouts of run r22 (``DESC_DEPTH`` 12) every interface keeps its
budget. The MAC inputs ask at most 576.1 ps and a hold budget of -16.4 ps, the
MAC outputs 591.5 ps, the switch-core inputs 657.1 ps and a hold budget of
-23.9 ps, the switch-core outputs 858.7 ps against 860 ps (``u_group4``
``sw_row_bytes[4]``), and the strip ports 232.1 ps (``cfg_`` and ``lend_``
inputs) and 216.4 ps (``stat_`` outputs). The switch-core outputs keep only 1.3 ps
of their budget, against 9.7 ps in run r20.

Verification
------------

The testbench ``bcp_top_tb`` is written from the Interface specification,
independently of the RTL. It drives all 32 ports and reads only the ports of
``bcp_top``. The sign-off command takes at most twelve runs a level, so a run
may name several tests, as ``+test=core_reset,core_reset_settings``. Each
further test starts from a power-up of its own at the top and from a core
reset at the partition, and the run keeps its counts and figures. The top's sign-off runs the same runs with the partition's
netlist in place of each ``bcp_group``. The partition's own sign-off runs the
partition testbench described below. The saturating runs print the
write and read rates of the lowest group over the steady state, and each run
prints the worst read latency of a request made while no frame of its group
was requested and not yet sent.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
   * - ``test=workload``
     - mixed frame sizes on all ports from aligned starts, all MAC valids high
       in each cycle, switch core always ready, giving the activity for the
       power analysis
   * - ``test=one_row``
     - the same with frames of one row, with no stalled port-cycle allowed,
       then one-word frames on local port 1 while the other ports end frames
       cut at one cell
   * - ``test=max_frames``
     - a maximum-size frame on each credit with the pool of every group
       full, oversize and errored frames, an oversize data field setting
   * - ``test=grants``
     - grants grown, cut, zeroed and regrown from echo events and
       ``GRANT_CFG`` writes, settings written in mid-traffic
   * - ``test=drain``
     - the pool of each group drained to zero and refilled, local ports 1 and
       3 congested while 0 and 2 drain
   * - ``test=core_reset,core_reset_settings,short_core_reset``
     - a core reset alone in mid-traffic with a register read in flight, a
       clear of ``STATUS`` cut by a core reset 0 to 16 core cycles after its
       request and a cut ``SCRATCH`` write, each followed by an access in the
       first ``reg_clk`` cycle after the reset. Then port settings written, a
       core reset alone in mid-traffic, and the settings read and used after
       it, and core resets of 1 to 12 cycles at nine phases against ``reg_clk``, each
       with a ``SCRATCH`` write, a read back and a ``STATUS`` read in the
       first ``reg_clk`` cycle after the reset
   * - ``test=reg_reset``
     - a register reset alone in mid-traffic, and an access in the first cycle
       after it
   * - ``test=errors``
     - requests for a port with no frame, errored frames, a frame started with
       no credit on each port
   * - ``test=link``
     - links taken down and up with frames stored and new login credits, and
       local port 3 of each group taken down at rest
   * - ``test=limits``
     - bring-ups abandoned at each step, links of group 0 that come up on
       their grants at the spacing of the evaluations, credit from a grant
       alone, owed credits, grants in groups 4 to 7, and the settings of each
       port written and read back with a write to a read-only register of
       each
   * - ``test=base_share``
     - a larger base share held until a grant is turned off, and base shares
       that never fit until the old value is written back
   * - ``test=meets,assertions_reached,ledger_hold``
     - every link request held high through a core reset, a request in every
       cycle for one port of groups 0 and 1, a grant written while a port
       whose grant was cut still borrows, and a frame started at credit count
       zero in the cycle in which the port's R_RDY is at the pin. Then the cases of
       both top assertions (see `Assertions`_), and a ``BASE_SHARE`` write that
       meets each step of a grant evaluation of its group, with a bring-up that
       applies it, checking that no grant sized for the old base share is
       applied and that the group never commits more than its pool

Each run uses seed 1 unless ``+seed=N`` is given, as in sign-off. You can run
every run at seeds 1 to 24 with ``make seeds``, which is not part of CI, and
run r12 gives the seeds that fail. The read latency counts from the cycle in
which a request is accepted to the first cycle with ``sw_row_valid``, and the
testbench measures every request made while no frame of its group is requested
and not yet sent, whatever discarded frames wait for release, and it expects
four cycles for each (Interface specification, Switch core). Traffic
alone need not make such a request, so each run ends with one, for a frame of
the first port that has a link and credit.

The partition testbench ``bcp_group_tb`` is also written from the Interface
specification. It drives one ``bcp_group`` at its own ports, acts as the top on
the ``cfg_`` and ``lend_`` ports, and judges the partition's rules in every
cycle, as listed with its checks under Requests that meet in the Interface
specification. ``make group-bench`` builds it in Verilator and runs all twelve
runs, and ``GROUP_BENCH_SEED=N`` gives another seed. ``make group-bench-cases``
applies each planted fault under ``tests/cases`` to a copy of the sources and
passes only when the testbench fails with the check that the fault is aimed at.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
   * - ``test=workload``
     - frames of whole rows on all four ports at full load with no stalled
       port-cycle allowed, then mixed frame sizes
   * - ``test=one_row,two_row_frames``
     - the same with frames of one row, then frames of one to four words. Then
       frames of one or two whole rows at full load on all four ports, three
       cells per credit, with no stalled port-cycle
   * - ``test=short_frames,pool``
     - frames of one to four whole rows at one word per cycle on all four
       ports, one cell per credit, for 100,000 cycles with no stalled
       port-cycle (it passes at seed 1, the seed of the sign-off run, and
       stalls at a few other seeds). Then grants beyond the pool and slow
       reads, so that the free cells limit the R_RDYs and releases meet R_RDY
       decisions
   * - ``test=grants``
     - grant writes in mid-traffic that grow, cut and zero the grants
   * - ``test=discards,discard_reads,discard_idle,discard_queued,discard_release``
     - errored, cut and uncredited frames, frames of exactly one credit, an
       oversize frame that stops at the edge of its credit, and cut frames
       ending among short frames of the other ports. Then errored frames of 1 to
       15 cells ending on local port 1, or on port 2 just ahead of a 32-byte
       frame, while a 2,176-byte frame is read, with the short frame
       requested idle or queued. Then an idle request behind a discarded frame
       of its own port with six discarded frames of other ports waiting, three
       requests of one port in consecutive cycles with discarded frames
       between the second and third frame, and the release times of
       discarded frames of 1 to 17 cells, idle and after a backlog of one-row
       frames read back to back
   * - ``test=settings``
     - ``PORT_CFG`` and ``BASE_SHARE`` written behind grant writes and applied
       at bring-up, login credits past ``DESC_DEPTH``, writes to read-only
       registers
   * - ``test=base_share``
     - a larger base share one cell over the pool and then exactly fitting,
       with a cut port counted at its held cells, the old value written back,
       and a base share over the pool written as the port becomes free to leave
       link down
   * - ``test=link,bring_up_retry``
     - links taken down with frames stored, requests that wait, bring-ups
       abandoned at each step, and ``CREDITS`` read after bring-ups abandoned
       in their decision cycle. Then ports refused for their settings, and a port
       waiting for free cells, each brought up by a ``PORT_CFG`` or
       ``BASE_SHARE`` write while its request stays high
   * - ``test=depth,arbiter_blocked``
     - ``DESC_DEPTH`` login credits of one-cell frames, none read, so that the descriptor
       depth limits the R_RDYs. Then frames cut at one credit on port 0 among
       frames of whole rows at full load on ports 1 to 3, so that the close of
       each cut frame blocks the frame ends of the other ports for a cycle
   * - ``test=rows,urgent_row,row_held``
     - rows held back by the switch core, a full request queue and requests
       for ports with no frame. Then three extra rows at full load on ports
       whose word phases differ, so that a full port at the last word of a row
       meets another full port and must be written first, and row 0 of local port 0 held at the switch-core port while
       ports 1 to 3 start 512-byte frames at full rate, which must go on into
       their cells and be credited while the row waits
   * - ``test=reset,core_reset_settings``
     - core resets of 1, 2, 5 and 17 cycles in mid-traffic. Then port
       settings written, a core reset in mid-traffic, and the settings read and used
       after it, with an access in the first cycle after the reset
   * - ``test=random,discard_random``
     - all of the above at random, with gaps in the MAC streams. Then short
       frames with errors and cuts on three ports and long errored frames on
       the fourth, each round stored and then requested back to back, often
       for one port in a row

The top testbench cannot see cell numbers. Runs of releases of one parity are
therefore driven only through the traffic that causes them (``test=drain``,
``test=one_row``), and the assertions of the partition (see `Assertions`_)
check the lists in every cycle.

The workload counts the words written and the rows read in each group over its
window. The write rate counts 8 bytes for each word that the block takes,
because the far end offers a word on each port in each cycle, and the read rate
counts 32 bytes for each row that leaves. Both are compared in whole words and
rows with one row per cycle, which is 27.2 GB/s at 850 MHz, and printed to four
decimal places. The run fails if any group writes or reads below that rate.
Counting rows written instead hid a few stalled words at the edges of the
window. You can run
the workload alone in Verilator with ``make bench-rate``, and its results are
given under `Frame store`_.

In ``test=grants`` the grant sum is judged only on a set of the four ``GRANT``
registers of a group on which two passes agree, one reading them downwards and
the next upwards. Such a set held at the instant between the passes. The check
cannot see a grant that changes and changes back between its two readings, nor
a sum that exceeds the pool for less time than a pass takes (eight register
accesses, about 600 core cycles).

All twelve runs pass in Verilator, which the sign-off command uses, at commit
``310575c`` (run r12). At commit ``87474bf`` the eleven runs of that time also
passed four-state in the simulator, which is not recorded in a run. The times
below are those of the sign-off bench check at commit ``310575c``, run as
``signoff run signoff/bcp_top.toml --only bench,mutants --out build/so_top -j 2``
on a shared 15-core machine. Each row gives the simulated time and the wall
time that Verilator reports at the end of the run's log. The bench check took
234 s in all, most of it to build the testbench.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Wall time
   * - ``test=workload``
     - 25 us
     - 2.4 s
   * - ``test=one_row``
     - 19 us
     - 2.6 s
   * - ``test=max_frames``
     - 22 us
     - 2.9 s
   * - ``test=grants``
     - 31 us
     - 3.7 s
   * - ``test=drain``
     - 23 us
     - 2.4 s
   * - ``test=core_reset``
     - 21 us
     - 2.7 s
   * - ``test=reg_reset``
     - 12 us
     - 1.4 s
   * - ``test=errors``
     - 21 us
     - 3.3 s
   * - ``test=link``
     - 17 us
     - 2.7 s
   * - ``test=limits``
     - 47 us
     - 6.5 s
   * - ``test=base_share``
     - 21 us
     - 2.8 s
   * - ``test=meets``
     - 26 us
     - 2.5 s
   * - all twelve
     -
     - 35.9 s

The total is the command's own figure (``rtl_simulation_s`` 35.939 in its
report), against a limit of 40 s.

The credit protocol and the linker pipeline are model-checked in Murphi, each
at the smallest size at which requests collide. You can run both models with
``make model``, which is not part of CI.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time (4 threads)
     - Result
   * - ``model/linker.m``
     - 8 cells (4 per list), three registers per list, two-entry write queues
     - 423,850
     - 16 s
     - no error
   * - ``model/messages.m``
     - 2 ports, 7 cells, ``DESC_DEPTH`` 2, 2 login credits, 1 and 2 cells per
       credit, one request queue entry
     - 1,902,916
     - 87 s
     - no error, liveness proved

The linker model steps the linker one cycle at a time, with all of its
registers, both RAMs with their read-during-write behaviour, and both write
queues. In each cycle it may allocate, release any cell in use and link any
cell in use. It checks that each free cell is on the list of its parity and on
no other, and is reachable from the registers. It also checks that no register
holds a cell in use, that no write queue overflows and that no allocation waits
while a cell is free. It leaves out the chain reads of the reader, which lose
the read port to the prefetch.

The message model covers these parts of the system:

- the far end,
- the login and link down at the MAC,
- frames on the fibre, with cells taken one at a time and cut at
  ``cells_per_credit``, and errored frames,
- R_RDYs,
- the frame credits and requests of the switch core, and the releases of the
  reader,
- grant requests and the ledger with its acknowledge,
- a base share written in mid-traffic.

A message that a state does not expect is an error. The model checks that each
reservation is backed by a free cell and that the credits of the far end, plus
the frames and R_RDYs on the fibre, equal the credit count. It also checks that
each frame finds a cell, that the descriptor queue does not overflow, that the
ledger does not count less than a port can hold, and that base shares and
grants fit the pool. Its liveness checks show that, from any state, a port can
get all of its credit back without a link down, a login completes and the store
drains. It leaves out the delay of the status bus to the ledger, requests for a
port with no frame, frames sent on no credit and a change of
``cells_per_credit``.

The models found these faults in the plan, which are now fixed by the rules
above:

.. list-table::
   :header-rows: 1

   * - Model
     - Failing case
     - Fix
   * - linker
     - A release arrives in the cycle in which a prefetch returns the list's
       tail, and it is appended through the write queue. In the next cycle the
       prefetch reads that entry before the write lands and would take a stale
       cell.
     - prefetch takes matching data from the write queue
   * - linker, 5 cells per list
     - With one parity empty, five allocations in a row from the other list
       wait on the registered refill while cells are free.
     - the chained prefetch (review item R22)
   * - messages
     - With one frame stored and one in progress, an R_RDY is sent. The far
       end spends it on a third frame, which finds both descriptors taken.
     - the frame in progress counts as a queued frame
   * - messages
     - A grant sized for base share 2 is in flight when base share 4 is written
       and applied at the next login. Base shares and grants then exceed the
       pool by one cell.
     - hold the settings write while a grant awaits its acknowledge, and apply
       a larger base share only when the commitments fit

Each fix can be switched off by a constant near the top of its model, so that
you can see the counterexample again.

Assertions
~~~~~~~~~~

The partition RTL contains concurrent assertions for the rules on cells, lists,
banks and the link RAMs, and the top RTL contains two for the rules of the
ledger and the register bus. The testbench cannot see any of these from the
ports of ``bcp_top``. Each module holds its assertions at its end, together with the
shadow state that they need, inside ```ifndef SYNTHESIS``. Synthesis defines
``SYNTHESIS`` and leaves them out, and ``make group-synth`` and
``make top-synth`` write the same netlists with and without them. The sign-off
command's design check accepts such a block because it holds assertions.

Verilator enables assertions by default, also in the build of the sign-off
command's bench check. The assertions therefore run in every cycle of every
testbench run on the RTL of all eight partitions, and a failure prints the
assertion's name and ends the run with an error, which fails it. They also run
in the top's gate-level runs, where the partitions stand as RTL beside the top's
netlist. They do not run where the partition's netlist stands in for its RTL,
nor in the sign-off command's mutant runs, which read the RTL without
assertions.

Each module holds its assertions until it has seen its first reset, because
the state before that reset is arbitrary. The gate-level runs start every
register at random values, and the top's reset pipeline reaches the partitions
one cycle after the run starts. Without the hold, ``cell_used_on_release``
failed all 24 of the top's gate-level runs in that first cycle (run r13).

.. list-table::
   :header-rows: 1

   * - Assertion
     - Module
     - Rule checked in each cycle
   * - ``pool_within_free``
     - ``bcp_group``
     - the pool count of the R_RDY rule is not above the free cells
   * - ``read_of_used``
     - ``bcp_group``
     - the reader reads only cells in use
   * - ``bank_one_user``
     - ``bcp_store``
     - the reader and the writer are not on one bank
   * - ``start_bank_free``
     - ``bcp_ingress``
     - a row that allocates a cell is not on the bank of a busy reader
   * - ``release_to_allocation``
     - ``bcp_linker``
     - a release in the cycle of an allocation goes to it, and neither list
       changes
   * - ``link_write_once``
     - ``bcp_linker``
     - at most one link-RAM write is asked for, over both RAMs
   * - ``cell_free_on_allocation``
     - ``bcp_linker``
     - an allocation takes a free cell
   * - ``cell_used_on_release``
     - ``bcp_linker``
     - a release returns a cell in use
   * - ``list_cells_free``
     - ``bcp_linker``
     - the registers of a list and a landing prefetch hold free cells of the
       list's parity, each once
   * - ``cells_add_up``
     - ``bcp_linker``
     - free and used cells add up to 256
   * - ``other_list_on_empty``
     - ``bcp_linker``
     - with the list whose turn it is empty, the other list gives the cell
   * - ``link_read_current``
     - ``bcp_linker``
     - each link-RAM read returns the entry as last written, a queued write
       included
   * - ``cut_counts_old_grant``
     - ``bcp_ledger``
     - each port scanned is counted at the larger of its grant and its
       borrowed cells, with a cut grant at its old value until the
       acknowledge returns to the ledger
   * - ``settings_held_for_grant``
     - ``bcp_top``
     - no ``PORT_CFG`` or ``BASE_SHARE`` write enters the register bus while
       a grant write of its group awaits its returned acknowledge, or in the
       cycle of that grant write

The linker keeps a vector of the cells in use for these checks, set at an
allocation and cleared at a release, and a model of both link RAMs that follows
each write. A cell counts as free when it is in a register of a list, in the
list's count of cells in the RAM, or in a prefetch in flight. A cell released
in the cycle of an allocation stays in use. ``pool_within_free`` compares the
credit unit's pool count with these free cells, and leaves out the cell
released in that cycle on both sides. It catches a pool count that runs ahead
of the free cells, but not a release that is counted a cycle late.

None of the twelve runs allocates while the list whose turn it is is empty, and
none chains a prefetch or prefetches an entry whose write is queued. A count
added to the linker for the purpose, and not kept, found none of these cases in
the runs at commit ``aa686cb``, and the sign-off command's coverage check lists
the two branches of the linker that serve them as not reached.
``other_list_on_empty`` and the queued-write part of ``link_read_current``
therefore guard cases that no run reaches.

``make assertion-cases`` plants one fault for each assertion in a copy of the
RTL, runs ``test=one_row``, ``test=workload``, ``test=meets`` or
``test=base_share`` on it in Verilator, and passes only if that assertion
fires. It first runs each of these on the unmodified RTL, where no assertion may
fire. Since no run reaches its case, the fault for
``other_list_on_empty`` also makes list 1 refill only when its registers are
empty. The fault for ``link_read_current`` forwards a staged write to a read of
the other RAM, because no run reaches the forward itself.

The two assertions of the top follow the grant bus and the acknowledges that
return to the ledger, and not the ledger's own state. An answer that arrives
with the acknowledge may count either grant, because its held cells are those of
the acknowledge. The ledger restarts its scan at the evaluated group, so a cut
port is counted before its acknowledge only at local port 3, in the cycle of its
grant write. ``test=assertions_reached`` cuts port 11 every other
round and writes ``PORT_CFG`` and ``BASE_SHARE`` between the grant changes of
group 2. At seed 1 it counts the cut port during its cut 4 times and holds 8
settings writes behind an open grant write, with the normal acknowledge. ``make assertion-reach`` counts both cases through a bind
file that only it compiles, and fails on ``test=meets``, which reaches neither.
The older faults of ``make assertion-cases`` still hold each acknowledge back
(64 cycles for ``cut_counts_old_grant`` and 512 for
``settings_held_for_grant``), while ``make assertion-reach-faults`` plants each
fault with the acknowledge at its normal time.

The assertions also run in the simulator, four-state. There the twelve runs pass
on the RTL of commit ``aa686cb`` with no assertion firing, and each of the twelve
planted faults fires its assertion. The two assertions of the top have not been
run in the simulator.
