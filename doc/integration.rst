Integration notes
=================

``bcp_top`` sits between 32 receive MACs on its south edge and the switch core
on its north edge, with the register port on its west edge. This page lists
what the chip around the block must do for the interface specification to hold.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - What the chip must supply
   * - ``clk``
     - 850 MHz (1.176 ns) in functional mode and 100 MHz in scan shift, entering
       at the middle of the south edge; the MACs and the switch core run on the
       same clock
   * - ``reg_clk``
     - 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - active low, already synchronized to ``clk`` by the chip's reset
       controller, and shared with the MACs and the switch core
   * - ``reg_rst_n``
     - active low, synchronized to ``reg_clk``

The block's registers are clocked at a mean latency of 581 ps at SS and 372 ps
at FF after ``clk`` at its pin (run r09), and its port budgets count from that
mean, so your clock tree must balance the block's ``clk`` pin against the MACs'
and the switch core's registers with these figures. Each partition's registers
are clocked with the strip's, within 10 ps at SS and 15 ps at FF, and the
partition's hand-off gives its own mean latency by corner and clock slew
(``bcp_group.latency``: 236 ps at SS, 179 ps at TT and 147 ps at FF for a 10 ps
slew).

The MACs and the switch core must take the core reset together with the block.
A core reset clears every queue, count and setting in the block, so the MACs
must initialize their links again, which restores the login credits at both
ends, and the switch core must drop its frame credits. The block's outputs
stay quiet during the reset and for the three cycles of its reset pipeline.

A register-domain reset alone leaves the core domain running. After a core
reset, ``STATUS.CORE_RESET`` is set until software clears it, so your software
must check it and write the settings again. A register access that a core
reset cuts is acknowledged as lost, with read data zero, and is never carried
out after the reset, so your software must repeat it.

Link bring-up
-------------

Each MAC must follow the ``mac_link_req`` and ``mac_link_ready`` handshake of
the interface specification and must advertise, in its login, exactly the
login credits in ``PORT_CFG`` of its port. The block cannot see the login
frames, so a mismatch is not detected and breaks the credit count.

``mac_link_ready`` does not rise earlier than 130 cycles after ``rst_n`` rises,
while the linker writes its free lists, and it stays low for a port while any
of these holds:

- the port still has stored frames or a frame in progress,
- the login credits exceed ``DESC_DEPTH`` (24),
- login credits times ``cells_per_credit`` exceed the base share plus the
  grant, or the free cells of the pool that no other port has reserved,
- a larger base share would make the group's commitments exceed the pool.

The round-trip time is measured with echo frames over a link that is already
up, so the first login of an extended-distance port must fit its base share
alone (for example 3 credits of 17 cells in the default base share of 64).
Once the grant has been given, the MAC logs in again with more login credits.
``CELLS.24:16`` and ``GRANT.8:0`` tell software when the grant is there.

When the link goes down, the MAC must end a frame in progress with
``mac_rx_err`` before it drops ``mac_link_req``.

Settings
--------

Software must keep the base shares of each group within 256 cells in total,
or no port of that group can be sure of its base share. ``PORT_CFG`` and
``BASE_SHARE`` take effect at the port's next link bring-up.

Switch core
-----------

The switch core must request a frame only with a frame credit from
``sw_cred_valid``. A request for a port without a stored frame is dropped and
counted, so it costs only the count.

Drivers and loads
-----------------

Timing is closed against these assumptions at the block pins:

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
     - 4.5 ns on ``reg_clk``
     - BUFx2 (LVT)
     - 5 fF

The MACs must be placed next to the south edge under their ports and the
switch core beyond the north edge, as the outside delays assume.

Power
-----

The block takes VDD and VSS on M9 only, from bumps on a 50 um grid in both axes,
each a 16 um pad on the M9 straps, and it draws about 0.9 W in the workload
(896.6 mW in run r09, typical corner). Its static IR drop, bumps to cells, is
at most 3%, of which 2.5% is the top's share (1.52% on VDD and 1.42% on VSS in
run r09) and 0.5% the partition's (0.48%). Your grid must hold the bumps at the
supply. M8 and M9 over the block carry power only.

The sign-off drop analysis draws each partition's current on the partition's
axis, so it does not represent the frame-store band, whose supply pins carry
about 8.1 mA each against 4.6 mA on average (run r06). Check the band's drop in
the chip's own analysis.

Open items
----------

- ``u_group7``'s registers are clocked 12.1 ps after the strip's mean at SS on
  the sign-off extraction, against the 10 ps limit of the project's clock-tree
  check (run r09). Flat timing over both levels passes (+28.0 ps setup at SS,
  +8.6 ps hold at FF).
- The frame-store band's drop inside a partition is not represented by the
  sign-off analysis, as above.

Scan
----

The block has 37 scan chains with one ``scan_en``. Chain 4g+k is chain k of
group g, and chains 32 to 36 are the top's own. Shift runs at 100 MHz on both
clocks with ``scan_en`` high, which also enables every clock gate. Connect
``scan_in`` and ``scan_out`` to the chip's scan controller in that order.
