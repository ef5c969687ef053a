Interface specification
=======================

Metalwork-BCP receives frames from 32 Fibre Channel ports, stores them in eight
shared cell pools of 256 cells, returns buffer-to-buffer credit to each far end
as R_RDY requests, and hands stored frames to the switch core on request. Sizes
come from ``bcp_pkg`` (``DESC_DEPTH`` = 12).

The register port is synchronous to ``reg_clk``, and all other signals are
synchronous to ``clk``. The handshakes are valid/ready handshakes, in which
valid and its payload stay stable until the transfer.

Ports of ``bcp_top``
--------------------

Per-port vectors run over ports 0 to 31 and per-group vectors over groups 0 to
7. Port p belongs to group p / 4 as its local port p % 4. A field of width w of
port p sits at bits ``w*p+w-1`` to ``w*p``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.176 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous to ``clk``
   * - ``reg_clk``
     - in
     - 1
     - register clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register reset, active low, synchronous to ``reg_clk``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 37, 37
     - scan shift enable and chains (chain 4g+k is chain k of group g, and
       chains 32 to 36 belong to the top)
   * - ``mac_rx_valid``, ``mac_rx_ready``
     - in, out
     - 32, 32
     - receive word handshake
   * - ``mac_rx_data``
     - in
     - 32 x 64
     - receive word, first byte on the wire in bits 7 to 0
   * - ``mac_rx_sof``, ``mac_rx_eof``
     - in
     - 32, 32
     - first and last word of a frame (both high for a one-word frame)
   * - ``mac_rx_bytes``
     - in
     - 32 x 3
     - valid bytes of the last word (0 means 8), read only with ``eof``
   * - ``mac_rx_err``
     - in
     - 32
     - the frame is bad (CRC or code error), read only with ``eof``
   * - ``mac_link_req``, ``mac_link_ready``
     - in, out
     - 32, 32
     - link bring-up handshake (`Link bring-up`_)
   * - ``mac_rrdy``
     - out
     - 32
     - one-cycle pulse that sends one R_RDY to the far end
   * - ``mac_echo_tx``, ``mac_echo_rx``
     - in
     - 32, 32
     - one-cycle pulses for an echo frame sent and an echo reply received
   * - ``sw_cred_valid``, ``sw_cred_port``, ``sw_cred_bytes``
     - out
     - 8, 8 x 2, 8 x 12
     - one-cycle pulse per stored good frame, with its local port and byte count
   * - ``sw_req_valid``, ``sw_req_ready``, ``sw_req_port``
     - in, out, in
     - 8, 8, 8 x 2
     - read request for the oldest unrequested frame of a local port
   * - ``sw_row_valid``, ``sw_row_ready``
     - out, in
     - 8, 8
     - row handshake
   * - ``sw_row_data``
     - out
     - 8 x 256
     - row, with MAC word j in bits 64j+63 to 64j
   * - ``sw_row_sof``, ``sw_row_eof``, ``sw_row_port``
     - out
     - 8, 8, 8 x 2
     - first and last row of a frame, and its local port
   * - ``sw_row_bytes``
     - out
     - 8 x 5
     - valid bytes of the row (0 means 32), below 32 only on the last row
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - four-phase register access handshake
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 12, 32
     - access type, word address and write data, stable while ``reg_req`` is high
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high after a read

The partition ``bcp_group`` has the same ``mac_`` and ``sw_`` ports for its
four ports and one group (without ``mac_echo_``), four scan chains, and the
``cfg_``, ``lend_`` and ``stat_`` ports of `Partition ports`_.

Receive stream
--------------

A frame is a run of words on one port from a word with ``mac_rx_sof`` to the
next word with ``mac_rx_eof``. Its byte count is 8 per word, less the unused
bytes of the last word. The MAC sends frames only while ``mac_link_ready`` is
high and only against credit it holds. At full load the block does not stall a
stream. It may still hold ``mac_rx_ready`` low, and the MAC must wait while it
is low.

Frames are kept in cells of 128 bytes, each of four rows of 32 bytes. A frame
is stored and offered to the switch core only when it ends good. It is discarded
(no frame credit, no rows) when any of the following holds:

- ``mac_rx_err`` is high with its last word,
- it grows past ``cells_per_credit`` cells, in which case it is cut there and
  its remaining words are accepted and dropped,
- it starts while the port's credit count is zero.

The first two count as received frames and return their credit like a good
frame. A frame started with no credit returns no R_RDY. Each discarded frame
adds one to the discard count of the port.

Credit rules
------------

Each port keeps these counts.

.. list-table::
   :header-rows: 1

   * - Count
     - Meaning
   * - credit count
     - credits held by the far end, set to the login credits at link bring-up,
       less one at each frame start and plus one at each R_RDY
   * - held cells
     - cells of stored frames, of the frame in progress, and
       ``cells_per_credit`` for each outstanding credit
   * - borrowed cells
     - held cells above the base share, else zero
   * - queued frames
     - frames stored and not yet fully read or released, and discarded frames
       whose cells are not yet released

``cells_per_credit`` is ceil((receive data field size + 28) / 128), the cells
of the largest legal frame (17 for 2,112 bytes). A frame start turns the
reservation of one credit into a reservation for the frame. When the frame ends
it keeps the cells it used, and the rest of the reservation is returned. A cell
read out or released leaves the held count in the cycle in which its release is
committed to the free list.

An errored or cut frame keeps its descriptor and the cells it used until the
reader releases them, which can happen from the end of the frame on (see
`Switch core`_). Until its last cell is released it counts as a queued frame,
and its cells count as held cells. The R_RDY rule needs this, because the
descriptor of such a frame takes an entry of the port's descriptor queue, and
an R_RDY that left it out could let the far end overflow the queue. A frame
started with no credit has no descriptor and no cells, and is not counted.

The descriptor queue of a port is a ring of ``DESC_DEPTH`` entries, written in
the order in which frames end and reused in that order. Good frames leave it in
order for their reads, and discarded frames leave it in order for their
release, each kind past the other. An entry that has left stays in use while
an older entry of the port is still in the queue, and these held entries count
in the R_RDY rule as well. They occur only with discarded frames: a good frame
taken for its read past an older discarded one that waits for release, or a
discarded frame taken past an older good one that waits for its request.

An R_RDY is sent for a port in a cycle only if all of the following hold:

- ``mac_link_ready`` is high for the port,
- credit count is below the login credits,
- held cells + ``cells_per_credit`` <= base share + grant,
- queued frames, plus one while a frame is in progress, + held entries +
  credit count < ``DESC_DEPTH``,
- the free cells of the group, less the cells reserved for the outstanding
  credits and frames in progress of all its ports, number at least
  ``cells_per_credit``.

At most one R_RDY is sent per group in a cycle, round-robin over the ports that
qualify. Because the credit count cannot exceed the login credits, R_RDYs only
answer frames received. A grant that grows lets a port reserve more cells for
the credits it already has, and a larger link is used only after a new login
with more login credits (see `Link bring-up`_). A grant that shrinks stops
R_RDYs until the port drains below its new limit, and cells in use are not
taken back.

Link bring-up
-------------

``mac_link_ready`` is low after reset. The MAC raises ``mac_link_req`` when it
starts a link initialization. The block raises ``mac_link_ready`` once the port
has no stored frame and no frame in progress, the pending configuration of the
port has been applied, and the login credits times ``cells_per_credit`` fit both
the base share plus grant and the free cells of the pool. The credit count is
then set to the login credits, with their reservation, and the MAC completes the
login advertising that many credits.

A ``PORT_CFG`` or ``BASE_SHARE`` write made while the port waits with
``mac_link_req`` high is applied to that bring-up. A port refused for settings
that cannot fit, or waiting for free cells, therefore comes up a few cycles
after you write settings that fit, without a new request. A write that reaches
the partition in the cycle in which the bring-up is decided stays pending for
the next bring-up, with ``CONFIG_PENDING`` set.

Three more conditions hold ``mac_link_ready`` low. It does not rise in the first
130 cycles after the core reset, while the free lists are written. It stays low
while the login credits exceed ``DESC_DEPTH``. A pending base share is applied
only when, with the new value, the sum over the group's four ports of the larger
of base share plus grant and held cells is at most 256. This also holds for a
``BASE_SHARE`` write in the cycle in which the port becomes free to come up or
in the cycle after, which can delay the bring-up by a few cycles.

If ``mac_link_req`` falls in the cycle in which the bring-up is decided, the
link stays down and the credit count stays zero. The login reservation is still
taken in that cycle and returned in the next, so ``stat_held`` (and ``CELLS``)
can show it for one cycle and the group sends no R_RDY in the cycle of the
decision. This is kept because it only delays other ports by a cycle, and it
keeps ``mac_link_req`` off the R_RDY decision.

When the link goes down, the MAC ends any frame in progress (with
``mac_rx_err``) and then drops ``mac_link_req``. The block drops
``mac_link_ready`` in the next cycle, clears the credit count and returns its
reservation. Frames already stored stay and are read out normally.
``mac_rx_ready`` and ``mac_rrdy`` are low while ``mac_link_ready`` is low.

Switch core
-----------

``sw_cred_valid`` pulses once per good stored frame, in the order in which the
frames of a port ended, at most once per group per cycle. The switch core
spends one frame credit per request. A request names a local port and reads the
oldest frame of that port that has not been requested yet. A request for a port
with no such frame is accepted, dropped and counted in the port's dropped-request
count. ``sw_req_ready`` is low while the request queue (two entries) is full and
during reset.

The rows of a requested frame leave in order, with ``sw_row_sof`` on the first
and ``sw_row_eof`` and its valid bytes on the last. Frames leave in the order of
their requests. With the reader idle, row 0 is valid four cycles after the
cycle in which the request was accepted (a request accepted in cycle 0 gives
``sw_row_valid`` in cycle 4). The bound is five cycles. Each following row is
valid one cycle after the previous one was taken, and a queued request
follows the previous frame without a gap. A row that waits for
``sw_row_ready`` stops only the reads, and the receive streams, frame credits
and R_RDYs of the group go on meanwhile.

These read times hold whatever discarded frames wait for release, however
many and whatever their size. The reader takes the next good frame of each
port off its descriptor queue ahead of its request, past any discarded frames
(see `Credit rules`_), so no discarded frame stands between a request and its
frame.

The reader releases the cells of discarded frames alongside the reads. It
releases each cell of a frame that it reads before the last row of the cell is
valid, and a discarded cell in any cycle in which it releases no cell of its
own, once it has read the link entry after that cell in a cycle in which it
reads none for itself. It releases one discarded frame at a time, taking them
in turn over the ports and, on each port, in the order in which they ended. A
discarded frame can be released from its end on, whatever good frames of its
port are ahead of it, and it counts as a queued frame until its last cell is
released (see `Credit rules`_).

With no other frame stored or in progress in the group, the held cells of the
port lose the last cell of a discarded frame of n cells 2n + 6 cycles after
the cycle of its last word, so a discarded frame is released at two cycles a
cell. The reader releases a cell of its own once a cell, and it does so in
every cycle only while it reads frames of one row back to back at one row per
cycle. Only then do releases stop altogether, and they go on at two cycles a
cell from the end of such a run. Note that the writer stores at most one row
per cycle, so such a run lasts only while the four ports of the group send
good frames of one row at that rate, or while a backlog of them is read.

Grants
------

The top measures the round-trip time of each port in core cycles.
``mac_echo_tx`` starts (or restarts) the timer of the port, and ``mac_echo_rx``
stops it and keeps the count. A reply with no echo in flight is ignored. When
both come in one cycle, the reply ends the echo in flight and keeps its count,
and the new echo starts. The timer saturates at 2^24-1. For each port with
automatic grants on and a valid measurement, the multiply-divide unit computes

- credits = min(``DESC_DEPTH``, ceil(RTT x 8 / average frame bytes)), or
  ``DESC_DEPTH`` for an average of 0,
- request = max(0, credits x ``cells_per_credit`` - base share),

one port at a time. The credits cover the frames sent in one round trip at one
word per cycle, and leave out the frame in reception that the Design
specification counts (section Reach). A link whose round trip is a few frame
times can therefore get one credit less than it needs for full rate.

Per group, the ledger lends at most 256 less the active base shares, with one
exception: a larger base share that a link bring-up applies while the ledger
evaluates a port of the same group is not seen by that evaluation, so the grant
it writes can take the group's base shares and grants above 256 until the port
is evaluated again. The free cells of the group still bound every R_RDY, so no
cell is given twice. Each port counts as the larger of its grant and its
borrowed cells, and a port whose grant was cut counts as its old grant until the
partition acknowledges the cut. A request that does not fit is clipped to the
whole credits that the remaining cells allow, that is to max(0, floor((base
share + available) / ``cells_per_credit``) x ``cells_per_credit`` - base share).
Ports with automatic grants off or without a valid measurement get a grant of
zero.

The ports are evaluated in turn from 0 to 31, those with automatic grants off
included. An evaluation that changes a grant holds the next one of the same
group until the partition acknowledges the write. Two ports of one group whose
grants change in turn therefore get them 62 cycles apart, and a link that waits
for its grant comes up that much later than the link of the port before it.

The ledger keeps no room for a larger base share that waits for the port's next
link bring-up, and it goes on lending the group's free cells to other ports. A
larger base share therefore fits (see `Link bring-up`_) only when the group's
grants and borrowed cells leave room for the increase, that is when the increase
is at most ``GROUP_LENDABLE`` while the port holds no more than its base share
plus grant. The grant of the port, sized for the old base share, still counts
until the new base share is applied. If the pool is lent out, you must make the
room yourself before the port can come up:

1. Turn off the automatic grant of ports of the group in ``GRANT_CFG``. Their
   grants fall to zero at their next evaluation.
2. Wait until ``GROUP_LENDABLE`` covers the increase, which also waits for cells
   borrowed under the old grants to be read out.
3. Bring the link up, and turn the automatic grants on again once
   ``CONFIG_PENDING`` has cleared.

Until the new value fits, the port's ``mac_link_ready`` stays low with
``CONFIG_PENDING`` set, and the other ports of the group run on. A base share
that makes the four base shares of the group add up to more than 256 cannot
fit. A
base share written no larger than the active one is applied at the next bring-up
whatever the pool holds, so writing the old value back ends the wait.

Registers
---------

Addresses are word addresses. Port p has its block at 0x100 + 8p. Fields not
listed read as zero and ignore writes, and an unmapped address reads as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ``BLOCK_ID``
     - RO
     - 0x42435031
   * - 0x001
     - ``STATUS``
     - RW1C
     - bit 0 ``CORE_RESET``, set when the core domain was reset (1)
   * - 0x002
     - ``SCRATCH``
     - RW
     - 31:0 (0)
   * - 0x010 + g
     - ``GROUP_LENDABLE``
     - RO
     - 8:0 cells group g can still lend, taken from the ledger's scan of the
       group. A base share that a link bring-up applies is counted within 76
       core cycles of the cycle that applies it, however the grants change.
       A read takes the count 8 to 9 core cycles after ``reg_req`` rises
   * - 0x100 + 8p + 0
     - ``PORT_CFG``
     - RW
     - 11:0 receive data field size in bytes (2112), a value above 2112
       counting as 2112, 20:16 login credits (3)
   * - 0x100 + 8p + 1
     - ``BASE_SHARE``
     - RW
     - 8:0 base share in cells (64)
   * - 0x100 + 8p + 2
     - ``GRANT_CFG``
     - RW
     - 11:0 average frame bytes (2112), bit 16 automatic grant (0)
   * - 0x100 + 8p + 3
     - ``RTT``
     - RO
     - 23:0 last round-trip time in cycles, bit 31 measurement valid
   * - 0x100 + 8p + 4
     - ``GRANT``
     - RO
     - 8:0 grant in effect, 24:16 requested cells (0 with automatic grants off
       or without a valid measurement)
   * - 0x100 + 8p + 5
     - ``CELLS``
     - RO
     - 8:0 held cells, 24:16 borrowed cells
   * - 0x100 + 8p + 6
     - ``CREDITS``
     - RO
     - 4:0 credit count, 12:8 queued frames plus one while a frame is in
       progress, bit 16 link ready, bit 17 configuration pending
   * - 0x100 + 8p + 7
     - ``COUNTS``
     - RO
     - 15:0 dropped requests, 31:16 discarded frames, both wrapping

``PORT_CFG`` and ``BASE_SHARE`` take effect at the next link bring-up of the
port, which keeps each reservation returned at the size at which it was taken.
Until then they read back the written value, and ``CONFIG_PENDING`` is set.
The bring-up applies them and clears ``CONFIG_PENDING`` before it checks the
login credits (see `Link bring-up`_). The flag is therefore clear for a port
that is then refused or kept waiting, although its link stays down. A larger
base share that does not fit the group is not applied, and both settings stay
pending.
The top passes such a write to the partition only while its group has no grant
request, no grant evaluation and no grant write awaiting its acknowledge, and
answers the access only then. A ``PORT_CFG`` or ``BASE_SHARE`` write can
therefore wait up to about 260 core cycles before ``reg_ack``, when all four
ports of its group change their grants in turn. ``CONFIG_PENDING`` is set
before ``reg_ack``. ``GRANT_CFG`` takes effect at the next evaluation of the
port.

Register access
---------------

You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable. The block performs the access in the core domain and raises ``reg_ack``,
with ``reg_rdata`` valid for a read. You then drop ``reg_req`` and the block
drops ``reg_ack``. You must start a new access only after ``reg_ack`` is low.

Each access is acknowledged once and performed at most once. `Resets`_ gives
the outcome of an access that a reset cuts.

Resets
------

A core reset clears all queues, counters and configuration registers of the core
domain, in the top and in all partitions, and sets ``CORE_RESET``. The MACs and
the switch core share the core reset, and with it they reinitialize their links
and drop their frame credits. While the core domain or the reset pipeline in
front of a port is in reset, ``mac_rx_ready``, ``mac_link_ready``, ``mac_rrdy``,
``sw_req_ready``, ``sw_row_valid`` and ``sw_cred_valid`` are low. Because the
reset is registered once at the top, once in the bus stage of each group under
its partition and once at the partition input, the partition leaves reset three
cycles after ``rst_n`` rises. The outputs enter reset through the first two of
these registers and their own output register, and can stay active for up to
three cycles after ``rst_n`` falls. Hold ``rst_n`` low for at least three
cycles, so that the outputs are low when the MACs and the switch core leave the
reset.

A core reset ends a register access whose request is up as the reset starts.
The register side acknowledges it within five ``reg_clk`` cycles of the start
of the reset, and the core side does not perform it after the reset. A write
may have been performed before the reset, which then clears what it wrote, and
a read that the reset cut returns zero. ``CORE_RESET`` reads 1 after the reset
whatever the cut access was, even a write of 1 to ``STATUS``. When you find
``CORE_RESET`` set, you must take all settings and the access that was in
flight as lost, and write them again. The core side takes no request for 64
core cycles after its reset ends. An access started later in the reset or
during those 64 cycles waits and is then performed once, whatever the length of
the reset. The core side sees the request through a two-stage synchronizer, so
an access started within about two core cycles of the start of the reset can
fall on either side of this rule.

A register reset alone returns the register side of the handshake to idle, and
the core side drops its acknowledge when it sees the request low. ``reg_ack`` is
low while ``reg_rst_n`` is low. An access started in the first ``reg_clk`` cycle
after either reset ends completes normally. If a register reset cuts a
``PORT_CFG`` or ``BASE_SHARE`` write that the core side holds for a grant write
of its group (see `Registers`_), the core side still performs that write, and
the next access waits until it has, up to about 260 core cycles.

Requests that meet
------------------

The table below gives the outcome where two requests meet on one cell, bank,
RAM or count in one cycle. You can check each from the ports, except the link
RAM, which is seen only through the cells that frames use.

The last column names the run (``test=NAME``) of the top testbench
``bcp_top_tb`` that compares the outcome, its check that runs in every cycle
of every run (``link_cycle``, ``rrdy_cycle``, ``check_link_after_reset``,
``check_quiet_outputs`` and the check of the register port), or an assertion in
the RTL. An entry that begins with ``bcp_group_tb`` names a check or run of the
partition testbench. Both testbenches read only the ports of the level they
test. The assertions see the cells, lists, banks and link RAMs inside each
partition, and the ledger and the buses of the top, and they are checked in
every cycle of every testbench run on the RTL, the sign-off command's runs
included (Design specification, section Verification). A case that traffic
only passes through is not counted as checked by a run.

.. list-table::
   :header-rows: 1

   * - Requests in one cycle
     - Outcome
     - Checked by
   * - a cell allocation and a cell release
     - the released cell goes to the allocation, whatever its parity, and the
       pool gains a free cell for the R_RDY rule in that cycle
     - ``release_to_allocation`` for the cell. ``pool_within_free`` checks that
       the pool never counts more cells than are free, not that it gains the
       cell in that cycle
   * - a release and an R_RDY decision
     - the released cell counts as free in the cycle of its release
     - ``pool_within_free``, for a pool count above the free cells, not for a
       release counted late
   * - an allocation with no cell on the list whose turn it is
     - the other parity's list gives the cell, one per cycle even with the
       first list empty
     - ``other_list_on_empty``, although no run allocates while the list
       whose turn it is is empty
   * - a frame start and an R_RDY of the same port
     - the frame start sees the credit count before the R_RDY, and a frame that
       starts at count zero is therefore discarded
     - ``test=meets``, which starts a frame of port 3 at credit count zero in
       the cycle in which its R_RDY is at the pin, and ``test=errors`` with no
       R_RDY due
   * - reader and writer on one bank
     - the reader reads, and the writer writes a row of another bank; a row 0
       takes a start bank the reader does not use
     - ``bank_one_user`` and ``start_bank_free``
   * - a link write and a release on one link RAM
     - the release goes to the allocation that made the link write, which keeps
       the link-RAM writes to one per cycle
     - ``release_to_allocation`` and ``link_write_once``
   * - a prefetch of a link entry whose write is queued
     - the prefetch takes the queued data
     - ``link_read_current``, which compares every link-RAM read with a model
       of the RAMs and their queued write, although no run prefetches an entry
       whose write is queued
   * - ``lend_valid`` in cycle t and an R_RDY decision
     - the R_RDY rule uses the old grant in cycle t and the new one from cycle
       t+1. ``stat_lend_ack`` is high in cycle t+1, and ``stat_held`` in that
       cycle counts all R_RDYs of cycle t
     - ``bcp_group_tb`` checks ``rrdy``, ``held`` and ``lend`` in every cycle
       of every run, with grant writes in mid-traffic in ``test=grants``,
       ``test=settings`` and ``test=random``
   * - a grant cut below a port's held cells
     - cells in use stay, and R_RDYs stop until held cells plus
       ``cells_per_credit`` fit the new limit
     - ``test=grants``, for the frames held across the cut and the credits
       owed once quiet. ``bcp_group_tb`` ``test=grants`` for the stop of
       R_RDYs, through the ``rrdy`` check of every cycle
   * - ``mac_link_req`` falls and an R_RDY is due
     - ``mac_rrdy`` may pulse in that cycle, and the MAC drops it. From the
       next cycle ``mac_link_ready`` and ``mac_rrdy`` are low
     - ``link_cycle`` and the R_RDY check of every cycle, in ``test=link``,
       ``test=limits`` and ``test=base_share``
   * - the end of a cut frame and the last row of another port's frame
     - the cut frame is discarded, and the other frame is stored and credited
       as if it had ended alone
     - ``test=one_row``, which ends frames cut at one cell on local ports 0, 2
       and 3 while local port 1 sends one-word frames, so that the two meet
       many times in each group
   * - ``sw_cred_valid`` for a port and a request for that port
     - a frame can be requested from the cycle of its ``sw_cred_valid`` pulse
       on, and a request accepted in that cycle gets it
     - ``test=meets``, which requests local port 1 of groups 0 and 1 in every
       cycle
   * - a request for a port with no unrequested frame
     - the request is accepted and dropped at once, and the dropped-request
       count rises. A frame stored later is not taken by it
     - ``test=errors``
   * - a register write in flight and a core reset
     - the write is acknowledged within five ``reg_clk`` cycles of the start of
       the reset and performed before the reset or not at all, not after it.
       ``CORE_RESET`` reads 1 after the reset
     - ``test=core_reset``
   * - a register read in flight and a core reset
     - the read is acknowledged within five ``reg_clk`` cycles of the start of
       the reset, with its value from before the reset or with zero
     - ``test=core_reset``, for the value, not the time of the acknowledge
   * - a register access in flight and a register reset
     - a write that reached the core domain before the reset is performed, and
       otherwise it is lost. You must read back after a register reset
     - ``test=reg_reset``
   * - an access in the first cycle after either reset
     - completes normally, after a core reset once the 64 core cycles in which
       the core side takes no request have passed
     - ``test=core_reset``, ``test=reg_reset``, and ``test=short_core_reset``
       after core resets of 1 to 12 cycles at nine phases against ``reg_clk``
   * - a ``PORT_CFG`` or ``BASE_SHARE`` write in mid-traffic
     - reads back at once, ``CONFIG_PENDING`` is set, and the new values take
       effect at the next link bring-up
     - ``test=grants``, ``test=link``
   * - a ``GRANT_CFG`` write in mid-traffic
     - used at the next evaluation of the port. The grant in effect changes
       only through a grant write
     - ``test=grants``, for the grant that results, not the evaluation at
       which it changes

The rules of other sections in which requests meet or a reset acts are checked
as follows.

.. list-table::
   :header-rows: 1

   * - Rule
     - Checked by
   * - Every ready, valid and R_RDY output is low while the core reset holds a
       port, from three cycles after ``rst_n`` falls to three cycles after it
       rises (`Resets`_).
     - ``check_quiet_outputs``, from the fourth cycle of the reset, at power-up
       in every run and at each reset of ``test=core_reset``
   * - A core reset alone in mid-traffic clears every queue, counter and
       setting and sets ``CORE_RESET`` (`Resets`_).
     - ``test=core_reset``, through ``STATUS``, port 5's ``CREDITS``, group
       0's ``COUNTS`` and the frames that follow, compared with a reference
       model reset at the same time. The run leaves the port settings at
       their reset values, so their clear is not checked.
   * - ``reg_ack`` is low while ``reg_rst_n`` is low (`Resets`_).
     - the register port check, from the second ``reg_clk`` cycle of each
       register reset, at power-up and in ``test=reg_reset``
   * - A register reset alone in mid-traffic returns the handshake to idle
       and leaves the core domain running (`Resets`_).
     - ``test=reg_reset``, with the frames compared across both register
       resets and ``STATUS`` read as 0 afterwards
   * - At most one R_RDY is sent per group in a cycle, round-robin over the
       ports that qualify (`Credit rules`_).
     - ``rrdy_cycle`` for the count in every run. ``bcp_group_tb`` ``rrdy``
       for the count and the order, in every cycle of every run
   * - ``mac_link_ready`` never rises in the first 130 cycles after the core
       reset (`Link bring-up`_).
     - ``check_link_after_reset`` in every run. ``test=meets`` holds every
       link request high through a core reset.
   * - A link request waits while the port has a frame stored or in progress
       (`Link bring-up`_).
     - ``link_cycle``, and ``test=link``, which holds port 1's request for
       300 cycles with frames stored
   * - Link down clears the credit count and returns its reservation, and
       stored frames are read out normally (`Link bring-up`_).
     - ``test=link``, through ``CELLS`` and ``CREDITS`` of local port 3 of
       every group and the stored frames of port 1. ``bcp_group_tb``
       ``test=link`` for a bring-up abandoned in its decision cycle, through
       ``registers`` on port 1's ``CREDITS`` read after requests of one to six
       cycles
   * - A larger base share waits for room in a lent pool, and writing the old
       value back ends the wait (`Grants`_).
     - ``test=base_share``. ``bcp_group_tb`` ``test=base_share`` through
       ``link``, also with the write in the cycle in which port 2 becomes free
       to leave link down and in the cycle in which it leaves.
       ``test=base_share`` also gives local port 0 of groups 1 to 7 a base
       share that fills the pool exactly, with its grant cut and its
       reservation over the new limit returned as its request drops for one
       cycle. Its bring-up must then take as many cycles as a drop with nothing
       pending.
   * - A ``PORT_CFG`` or ``BASE_SHARE`` write made while a port waits with its
       request high is applied to that bring-up (`Link bring-up`_).
     - ``bcp_group_tb`` ``test=bring_up_retry``, through ``link`` and
       ``stat_base``, for ports refused for login credits above
       ``DESC_DEPTH`` and above their base share, and for a port that waits
       for free cells.
   * - A cut grant counts as the old grant until the partition acknowledges
       the cut (`Grants`_).
     - ``bcp_group_tb`` for the partition's part, that a cut takes effect in
       the cycle after ``lend_valid`` and that ``stat_held`` at the
       acknowledge counts every R_RDY under the old grant. ``test=meets``
       writes a grant for port 2 while port 1, its grant cut, still borrows,
       and compares ``GROUP_LENDABLE`` with the reference model. The
       ledger's count during the cut, which the top's ports do not show, is
       checked by the assertion ``cut_counts_old_grant``, whose case
       ``test=assertions_reached`` reaches 4 times at seed 1, each before the
       acknowledge with the old and new grant apart (Design specification,
       section Verification).
   * - Two ports of one group whose grants change in turn get them 62 cycles
       apart (`Grants`_).
     - ``test=limits``, from the cycles in which the links of group 0, each
       waiting for its grant, come up after one echo on each port
   * - ``mac_echo_tx`` restarts an echo in flight, and ``mac_echo_rx`` with no
       echo in flight is ignored (`Grants`_).
     - ``test=grants``, through ``RTT`` and ``GRANT``
   * - A settings write waits while the group has a grant request, a grant
       evaluation or a grant write awaiting its acknowledge (`Registers`_).
     - ``bcp_group_tb`` ``hold`` checks the rule at the partition's
       ``cfg_`` port in every cycle, where the testbench itself drives the
       port as the top must. At the top, ``test=ledger_hold`` writes a base
       share at each step of an evaluation of its group and checks the grant
       and the group's commitments after the bring-up that applies it. The
       hold behind an open grant write, which the top's ports do not show, is
       checked by the assertion ``settings_held_for_grant``, whose case
       ``test=assertions_reached`` reaches 8 times at seed 1 (Design
       specification, section Verification).
   * - A row that waits for ``sw_row_ready`` stops only the reads
       (`Switch core`_).
     - ``bcp_group_tb`` ``test=row_held``, which holds row 0 of local port 0
       while ports 1 to 3 start frames of 512 bytes at full rate, through
       ``rate`` and the frame credits of the three frames before the row is
       taken
   * - No read waits for a discarded frame, a discarded frame can be
       released from its end on, and the discarded frames of a port are
       released in order (`Switch core`_).
     - ``bcp_group_tb`` ``release`` for the order in every run and
       ``frames`` for the exact row times of every request, with discarded
       frames in ``test=discards``, ``test=rows``, ``test=depth`` and
       ``test=random``. ``test=discard_reads`` ends discarded frames of 1 to
       15 cells on local port 1, or just ahead of the requested frame on
       port 2, while a frame of 2,176 bytes is read, and requests the frame
       with the reader idle and queued. It also releases discarded frames
       while a backlog of two ports is read at full rate.
       ``test=discard_idle`` requests a frame of local port 0 idle behind a
       discarded frame of its own port while six discarded frames of ports 1
       to 3 wait, and ``test=discard_queued`` requests three frames of one
       port in consecutive cycles with one to six discarded frames between
       the second and the third. ``test=discard_random`` requests short
       frames among errored and cut ones, mostly back to back. The top
       testbench times every read in the same way: each following row one
       cycle after a take, and row 0 four cycles after its request or one
       cycle after the previous frame's last row was taken, whichever is
       later; its read latency figure is that of requests made while no
       frame of its group is outstanding
   * - A discarded frame of n cells is released 2n + 6 cycles after its last
       word with nothing else stored, and at two cycles a cell after a run
       of one-row frames read back to back (`Switch core`_).
     - ``bcp_group_tb`` ``test=discard_release``, through the fall of the
       held cells, for frames of 1 to 17 cells and for a frame of 17 cells
       that ends as a backlog of 36 one-row frames is read back to back

The top testbench reads only the ports of ``bcp_top``, as the sign-off command
requires of the top's bench. It cannot see cell numbers, banks or the link RAM,
so a fault there shows only as a row that differs from the frame sent, or as a
rate below 27.2 GB/s in ``test=workload`` and ``test=one_row``. Its R_RDY check
compares each R_RDY with a lower bound of the held cells and with the largest
grant or request seen so far, so it cannot tell in which cycle a freed cell or
a new grant is counted. It does not see the hold of a settings write behind a
grant write, nor the cycles in which the reader releases discarded cells. Note
also that no run arranges an R_RDY to be due in the cycle in which
``mac_link_req`` falls, although the checks hold whenever it falls.
``test=reg_reset`` accepts either the old or the written ``SCRATCH`` value after
a write cut by a register reset, because it cannot see whether the write reached
the core domain.

The partition testbench ``bcp_group_tb`` drives one ``bcp_group`` at its own
ports and takes the part of the top on the ``cfg_`` and ``lend_`` ports. It
reads ``stat_held``, ``stat_base`` and ``stat_cells_per_credit`` in every
cycle, and it finds the cycle of each release and frame end from the fall of
the held cells. Its checks run in every cycle of every run:

.. list-table::
   :header-rows: 1

   * - Check
     - What it compares
   * - ``rrdy``
     - the R_RDY decision of each port, from the credit count, held cells,
       ``cells_per_credit``, queued frames, the grant in effect and the free
       cells with a release of the same cycle counted, at most one R_RDY per
       cycle, and round-robin order from the port after the last one granted.
       The held entries of the descriptor queues (`Credit rules`_) are not
       seen at the ports, so the bench bounds them by the frames of the other
       kind that ended after a frame that may still be queued, and accepts
       either decision within that bound. Their exact count is left to the
       queues' own assertions
   * - ``held``
     - each change of ``stat_held``, which must be explained by the R_RDYs,
       releases, frame ends, bring-ups and returned reservations of the cycle
       before
   * - ``lend``
     - ``stat_lend_ack`` in the cycle after each ``lend_valid`` and in no
       other
   * - ``hold``
     - no ``PORT_CFG`` or ``BASE_SHARE`` write at the ``cfg_`` port while a
       grant write awaits its acknowledge
   * - ``release``
     - each release goes to the oldest requested frame of its port that holds
       cells or to the oldest of its discarded frames that may be released,
       and each cell of a frame being read is released before its last row is
       valid. Since the ports do not show which of the two took a release, the
       bench keeps bounds on the cells that went to requested frames, and the
       ``rrdy`` and ``registers`` checks accept any queued count within them
   * - ``frames``
     - frame credits, rows, their order per port and their times for every
       request (row 0 four cycles after a request with the reader idle, each
       following row in the cycle after a take, a queued frame without a gap)
   * - ``link``
     - the conditions of each bring-up, the settings applied at it, and
       ``mac_rx_ready`` and ``mac_rrdy`` low with the link down
   * - ``registers``
     - each read answer against the counts of the cycle of the read
   * - ``rate``
     - in the saturating parts of ``test=workload`` and ``test=one_row``,
       frames of whole rows on all four ports, no cycle in which a port's
       ``mac_rx_valid`` is high and its ``mac_rx_ready`` low
   * - ``reset``
     - every ready, valid and R_RDY output low from the cycle after ``rst_n``
       falls to the second cycle with ``rst_n`` high, since the partition
       registers its reset once

The partition testbench leaves out everything above the partition: the
register port, the bus stages, the ledger and the RTT timers. Because it acts
as the top, its grant writes need not be the ones that the ledger would make,
and ``test=pool`` lends more than the pool holds so that the free cells, and
not the shares, limit the R_RDYs. It cannot see cell numbers, banks or the
link RAM either. It accepts the login reservation that a bring-up abandoned in
its decision cycle takes for one cycle (see `Link bring-up`_), counts these
cases, and expects the port's credit count to stay zero. It also expects no R_RDY in a cycle in which a port of the
group is brought up, which the credit rules above do not state.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 5, 32
     - register access, ``cfg_addr`` = {local port, register offset}
   * - ``stat_rvalid``, ``stat_rdata``
     - out
     - 1, 32
     - read response, one for each read, in order
   * - ``lend_valid``, ``lend_port``, ``lend_cells``
     - in
     - 1, 2, 9
     - new grant of a local port
   * - ``stat_lend_ack``
     - out
     - 1
     - the last grant write is in effect, and ``stat_held`` of the same cycle
       counts all reservations made under the previous grant
   * - ``stat_held``, ``stat_base``, ``stat_cells_per_credit``
     - out
     - 4 x 9, 4 x 9, 4 x 5
     - held cells, active base share and active ``cells_per_credit`` per port
