Run r23: setup uncertainty at the memories' clock pins
======================================================

The partition's SDC set a hold figure alone on the memories' clock pins. A
check of the constraints against the kit's rules, which the sign-off command
does not make, asks for both a setup and a hold figure wherever one is set,
and failed ``bcp_group:sdc:uncertainty/func`` and
``bcp_group:sdc:uncertainty/shift`` on 20 clock pins (``clk`` of the sixteen
256x64 memories, ``rclk`` and ``wclk`` of the two link RAMs).

What the figures do
-------------------

On a two-register case at SS, with 35 ps setup and 10 ps hold on the clock
and 15 ps hold on the capturing register's clock pin:

.. list-table::
   :header-rows: 1

   * - Timer
     - Setup uncertainty at that pin, hold figure alone
     - Setup uncertainty at that pin, both figures
   * - OpenSTA (``sta``)
     - none
     - 35 ps
   * - the layout tool
     - 35 ps
     - 35 ps

Both take the pin's 15 ps for hold in place of the clock's 10 ps. The layout
flow therefore repaired the memory inputs with 35 ps, and the sign-off
command's timer, which is OpenSTA, timed them with none.

The constraints at ``9a6d361`` set ``-setup 35`` and ``-hold 15`` on those
pins, in two lines, since one ``set_clock_uncertainty`` takes one figure.
``make targets`` now judges both figures at the memories' clock pins in each
mode; on the constraints before the change it gave ``none`` against 35 ps in
both modes and failed.

Layout
------

``make handoff NUM_CORES=11 HANDOFF_RUN=r23`` at ``9a6d361`` in a fresh clone
on an AMD EPYC with 15 cores (the top built at ``6258d98``, whose constraints
differ from ``9a6d361``'s in a comment only, and was not redone). Every view
of both levels has the hash of run r22 (``r22_bcp_group.manifest``,
``r22_bcp_top.manifest``), the GDS with its dates zeroed, except
``bcp_group_func.sdc`` and ``bcp_group_shift.sdc``, whose memory clock pins
now carry the setup figure (``r23_bcp_group.manifest``,
``r23_bcp_top.manifest``).

Setup at the memory inputs, timed with OpenSTA at SS on the partition's final
netlist and extraction with its functional SDC, over the 1,472 data, address
and enable pins of the 18 memories:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Worst setup slack at a memory input
     - Uncertainty on that path
   * - before ``9a6d361`` (hold alone)
     - +470.2 ps
     - none
   * - ``9a6d361``
     - +435.2 ps
     - 35 ps

The path is ``u_egress.cells_left[0]`` to ``raddr_in[1]`` of
``u_linker.u_link_ram1``. The worst setup path of the partition does not
touch a memory, so its slack is unchanged.

``make targets`` with the constraints before ``9a6d361`` in place of the
current ones, on these layouts: 39 met, 18 without a limit, 2 failed::

    FAIL  setup uncertainty at the memories' clock pins, mode func, bcp_group: missed, none against 35 ps
    FAIL  setup uncertainty at the memories' clock pins, mode shift, bcp_group: missed, none against 35 ps

Sign-off and own checks
-----------------------

``make signoff-group SIGNOFF_FLAGS=--release`` at ``9a6d361`` in the same
clone, at 11 jobs, 656 s: SIGNOFF PASS, 29 checks, record 14 of 14
(reports/r23_bcp_group.txt). The SDC of both modes, as the command read it,
sets 35 ps setup and 15 ps hold on each of the 20 memory clock pins, and its
sdc check passed 20 of 20 items. Its figures are those of run r22::

    figures: synth_cells=24363 ... cell_area_um2=5180.7 ... power_mw=113.08 period_ns=1.176
             setup_slack_ns=0.024533 hold_slack_ns=0.010395
    SIGNOFF PASS bcp_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutants check passed with the one survivor of run r22 in control logic,
port 1's frame end crossing held off (rtl/bcp_packer.sv:266).

``make signoff-top SIGNOFF_FLAGS=--release`` after it, at 11 jobs, 3,365 s:
SIGNOFF PASS, 30 checks, goals 4 of 4, record 18 of 18, with the figures of
run r22 (reports/r23_bcp_top.txt)::

    figures: bench_write_gbps=27.2 bench_read_gbps=27.2 bench_read_latency_cycles=4 synth_cells=24835
             ... power_mw=919.14 period_ns=1.176 setup_slack_ns=0.059445 hold_slack_ns=0.012254
    SIGNOFF PASS bcp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its mutants check caught 30 of 30, and 19 of 20 in control logic, with
survivor 100 of runs r21 and r22 (the discard head's bypass from the push,
rtl/bcp_desc.sv:187).

``make final-checks`` at 4 jobs, on the sign-off command's netlists and
extraction (reports/r23_own_checks.txt): scan shift 133 of 133, reset 63 of
63, flat timing 14 of 14 (+33.0 ps setup at SS and +10.4 ps hold at FF, +61.0
and +15.5 ps across a partition boundary), clock tree 40 of 40, port spend
35 of 35 (MAC outputs 591.5 ps against 760, switch-core outputs 858.7 ps
against 860), ir-band 0.70% VDD and 0.64% VSS, equivalence EQUIVALENT at
synthesis (2,144 compare points) and on the final netlist (2,140), and every
check failed on its bad input. These are run r22's figures.

Not run
-------

``make drc-die`` was not run. The partition's GDS has run r22's hash with its
dates zeroed, and run r22's whole-die run on it failed no rule; no whole-die
run of the top's GDS has ended (signoff/pending, drc_die_top).
