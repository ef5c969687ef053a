Integration notes
=================

``bcp_top`` sits between 32 receive MACs at its south edge and the switch core
at its north edge, with the register port at the west edge. The interface
specification holds only when the chip around the block meets the requirements
below.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - What the chip must supply
   * - ``clk``
     - 850 MHz (1.176 ns) in functional mode and 100 MHz in scan shift,
       entering at the middle of the south edge. The MACs and the switch core
       run on the same clock.
   * - ``reg_clk``
     - 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - active low, already synchronized to ``clk`` by the reset controller of
       the chip, low for at least three cycles, and shared with the MACs and
       the switch core
   * - ``reg_rst_n``
     - active low, synchronized to ``reg_clk``

The port budgets count from the mean clock latency of the block's registers
after ``clk`` at its pin, and your clock tree must balance the ``clk`` pin of
the block against the registers of the MACs and the switch core with that mean.
A ladder of buffers behind the block's root buffer keeps the mean at SS no
earlier than 580 ps on the flow's estimate after the tree, so that the feeds of
the end partitions can reach it, and the mean moves with each build of the top.
The hand-off of the partition gives its mean register latency by corner and
clock slew in ``bcp_group.latency``. The table gives the clock figures of
release 1.8 (run r24), the release handed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r24
   * - mean register latency of the block after the ``clk`` pin, on the
       sign-off extraction
     - 584.0 ps at SS and 365.7 ps at FF (run r24)
   * - registers of each partition against those of the strip, on the
       sign-off extraction
     - -2.3 to +1.0 ps at SS and -1.1 to +7.7 ps at FF, against the 10 ps
       and 15 ps of the project's clock-tree check (run r24)
   * - partition's mean register latency for a 10 ps clock slew, in
       ``bcp_group.latency``
     - 232.0 ps at SS, 175.7 ps at TT and 143.6 ps at FF (run r24)

The MACs and the switch core must take the core reset together with the block.
Because a core reset clears all queues, counts and settings in the block, the
MACs must initialize their links again, which restores the login credits at
both ends, and the switch core must drop its frame credits.

A reset of the register domain alone leaves the core domain running. After a
core reset, ``STATUS.CORE_RESET`` stays set until software clears it. Your
software must check it, write the settings again and repeat any register access
that the reset cut, as described in the interface specification (Resets).

Link bring-up
-------------

Each MAC must follow the handshake of ``mac_link_req`` and ``mac_link_ready``
given in the interface specification (Link bring-up). In its login it must
advertise the login credits set in ``PORT_CFG`` for its port, no more and no
fewer. The block cannot see the login frames, and a mismatch is not detected
and breaks the credit count.

Because the round-trip time is measured with echo frames over a link that is
already up, the first login of an extended-distance port must fit its base
share alone (for example 3 credits of 17 cells in the default base share of
64). Once the grant is given, the MAC logs in again with more login credits.
The requested cells and the grant in effect (``GRANT.24:16`` and
``GRANT.8:0``) tell you when the grant is there.

When the link goes down, the MAC must end a frame in progress with
``mac_rx_err`` before it drops ``mac_link_req``.

Settings
--------

Your software must keep the base shares of each group within 256 cells in
total. Otherwise no port of that group can be sure of its base share.

A ``PORT_CFG`` or ``BASE_SHARE`` write waits while its group has a grant
request or evaluation in progress, so its ``reg_ack`` can come up to about 260
core cycles (about 31 cycles of ``reg_clk``) after the request. The first access
after a core reset waits out the reset's 64 core cycles and takes up to 11
cycles of ``reg_clk``. Your driver must not time out earlier. A port refused at
bring-up, or waiting there for free cells, takes a later ``PORT_CFG`` or
``BASE_SHARE`` write while its request stays high, so your MAC need not drop
and raise ``mac_link_req`` after new settings. A larger
base share that a link bring-up applies during an evaluation can still let the
group's base shares and grants exceed 256 cells until the next evaluation of
that port (Design review, R59). To avoid it, raise a base share while the
port's link is up, before the bring-up that applies it.

Release 1.5
-----------

Release 1.5 lays out both levels anew, and every view changes. Run r21 built
it, and both levels gave SIGNOFF PASS with the release bars. The manifests
runs/r21_bcp_group.manifest and runs/r21_bcp_top.manifest give each view's
hash, and `Clocks and resets`_ gives the clock figures. The partition's
MAC-output budget in its hand-off SDC (``bcp_group_func.sdc``) is 760 ps, and
in flat timing the top spends up to 693.4 ps before the MAC output
``mac_rrdy[3]`` of ``u_group0`` (run r21). A port's R_RDYs now also wait for
descriptor entries held behind an older frame of the port, which happens only
with discarded frames (Interface specification, Credit rules).

Release 1.8
-----------

Release 1.8 lays out both levels anew with the partition's mended write path,
and every view changes (runs/r24_bcp_group.manifest and
runs/r24_bcp_top.manifest). The ports, their timing budgets and the
constraints are those of release 1.7, and `Clocks and resets`_ gives the new
clock figures. In flat timing the top spends up to 613.3 ps before a
partition's MAC output, against its 760 ps budget, and 826.8 ps before a
switch-core output, against 860 ps (run r24).

Release 1.7
-----------

Release 1.6 laid out both levels anew with ``DESC_DEPTH`` 12, so a port logs
in with at most 12 credits (Interface specification), and every view changed
(runs/r22_bcp_group.manifest and runs/r22_bcp_top.manifest). Release 1.7
keeps every view of release 1.6 but the partition's hand-off SDC of each mode
(``bcp_group_func.sdc`` and ``bcp_group_shift.sdc``), which sets 35 ps setup
and 15 ps hold uncertainty on the memories' clock pins
(runs/r23_bcp_group.manifest). In flat timing the top spends up to 591.5 ps
before a partition's MAC output, against its 760 ps budget (run r23).

Switch core
-----------

The switch core must request a frame only with a frame credit from
``sw_cred_valid``. A request for a port without a stored frame is dropped and
counted, and costs nothing more.

Drivers and loads
-----------------

Timing is closed against these assumptions at the block pins, in functional
mode and in scan shift. Outside delays are on ``clk`` unless the table names
``reg_clk``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay
     - Driver
     - Load
   * - ``mac_*``
     - 470 ps, 0 ps minimum
     - BUFx2 (LVT)
     - 4 fF
   * - ``sw_*``
     - 590 ps, 0 ps minimum
     - BUFx2 (LVT)
     - 10 fF
   * - ``reg_*``
     - 4.5 ns on ``reg_clk``, 0 ps minimum
     - BUFx2 (LVT)
     - 5 fF
   * - ``rst_n``
     - 470 ps, 0 ps minimum
     - BUFx2 (LVT)
     -
   * - ``scan_en``
     - 100 ps, 0 ps minimum
     - BUFx2 (LVT)
     -
   * - ``scan_in``, ``scan_out`` of chains 0 to 35
     - 470 ps, 0 ps minimum
     - BUFx2 (LVT)
     - 4 fF
   * - ``scan_in``, ``scan_out`` of chain 36
     - 4.5 ns on ``reg_clk``, 0 ps minimum
     - BUFx2 (LVT)
     - 4 fF

The MACs must be placed next to the south edge under their ports and the
switch core beyond the north edge, as the outside delays assume.

Power
-----

The block takes VDD and VSS on M9 only, from bumps on a 50 um grid in both
axes. Each bump is a 16 um pad on the M9 straps. The block draws about 0.9 W in
the workload (914.7 mW at the typical corner in run r16). Its static IR drop
from the bumps to the cells is at most 3%, with 2.5% for the top (1.55% on
VDD and 1.45% on VSS in run r16) and 0.5% for the partition (0.49% in run
r16). Your grid must
hold the bumps at the supply. M8 and M9 over the block carry power only.

The sign-off drop analysis draws the current of each partition on its axis and
does not represent the frame-store band, whose supply pins carry about 8.1 mA
each against 4.6 mA on average (run r06). The project's check ``make ir-band``
gives each pin the current of what it feeds and reads 0.70% on VDD and 0.64%
on VSS for the top in run r16, without the drop below M6 in the strip. You should
check the drop of the band in the analysis of the chip.

Scan
----

The 37 scan chains share one ``scan_en`` and are numbered as in the interface
specification (Ports of ``bcp_top``). Shift runs on both clocks with
``scan_en`` high, which also enables all clock gates. Connect ``scan_in`` and
``scan_out`` to the scan controller of the chip in that order.

Open items
----------

- The drop of the frame-store band inside a partition is not represented by
  the sign-off analysis (see Power).
