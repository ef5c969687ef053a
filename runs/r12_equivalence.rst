Run r12: equivalence of the pool counts
=======================================

The sign-off command's ``rtl`` check proves the next state of each register of
the final netlist against the RTL, from matching states. A point that it cannot
decide is left to 64 random runs of 20,000 cycles, and the check still passes.
On the release layout of the partition (run r11) 14 of 26,866 compare points
were left so. This run finds which they are, why the prover leaves them, what
the team's equivalence checker says of them, and which RTL change lets the
sign-off command prove them.

The runs on the release RTL used the release build of the partition from run
r11, its synthesized netlist and routed layout, copied into a build folder of
its own. A rebuild of commit ``778fa7d`` at 2 threads (``make bcp_group-final
NUM_CORES=2``) gave the same synthesized netlist and ``6_final.v`` byte for
byte. Every time below is at 2 threads.

Points
------

``signoff run signoff/bcp_group.toml --only equiv,rtl --out build/so_equiv -j 2``
gave the same 14 points as the release run::

    PASS  equiv        6 of 6 items passed, 46 s
    PASS  rtl          7 of 7 items passed, 170 s
            note: not a full proof: 14 of 26866 compare points rest on 20000 random cycles
            (u_credit.available_cells[3], u_credit.available_cells[4], u_credit.available_cells[5] and 11 more)

Note that the sign-off command has no group named ``equivalence``, and refuses
``--only equivalence``. The two checks are ``equiv`` (final against synthesized
netlist) and ``rtl`` (final netlist against RTL). ``points.txt`` of the ``rtl``
check lists these registers.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits left
     - Next state
   * - ``u_credit.available_cells``
     - 3 to 8
     - free cells of the pool, plus the release and the frame end's return,
       plus the reservation of each of the four ports, less the claim of the
       bring-up or R_RDY of this cycle
   * - ``u_credit.held_cells``
     - 4 to 7 (bits 4 to 7 of port 0)
     - the port's held cells, less its release, frame end return and
       reservation, plus its login reservation and its R_RDY's cells
   * - ``u_gcfg.base_fits``
     - 0 to 3 (one a port)
     - a comparison with 256 of the sum of the three other ports' commitments
       and the larger of the pending base share plus grant and the held cells

The pool count is the one that the R_RDY rule reads, so that no credit is
granted for a cell that is not yet free.

Cause
-----

None of the usual causes applies. The synthesis script keeps every register
under its own name and polarity, so nothing is retimed or merged, and the
points need no invariant from reset. In one cycle the pool count adds eight
operands and a held count six, and ``base_fits`` compares a sum of four with
256. Synthesis builds these sums from full adders
(26 to 31 of them in the cones of ``available_cells[5]``, ``held_cells[5]`` and
``base_fits[0]``), in another order than the RTL's chain of additions. The
sign-off command gives each point a budget of 3,000 solver conflicts, and these
points need more. The low bits of the same counts are proved, and so are bits 4
to 7 of the other three ports' held counts, whose cones are as large. The points
therefore lie near the budget and not far beyond it.

To confirm this, the miter that the check left undecided in this run
(``rtl/abc.rest.aig`` under ``build/so_equiv``) was given to the same solver with larger conflict limits
(``yosys-abc``, ``&sat -a -z -C N``). All 14 points are equal for every state,
so none of them needs a relation between registers. This is a diagnosis only,
not a proof that the sign-off command takes.

.. list-table::
   :header-rows: 1

   * - Conflict limit
     - Points proved
     - Points undecided
   * - 3,000 (the sign-off command's)
     - 0
     - 14
   * - 4,000
     - 2
     - 12
   * - 8,000
     - 5
     - 9
   * - 10,000
     - 9
     - 5
   * - 15,000
     - 11
     - 3
   * - 20,000
     - 14 (6,698 conflicts on average, 1.6 s)
     - 0

Equivalence checker
-------------------

``make group-equiv-synth`` and ``make group-equiv-final`` (commit ``063102c``,
``NUM_CORES=2``) run the equivalence checker on the synthesized netlist and on
the routed ``6_final.v``, in its mode with free registers. Both end with exit 0::

    equivalence: EQUIVALENT, 2285 of 2285 compare points compared, 12.8 s
    equivalence: EQUIVALENT, 2281 of 2281 compare points compared, 18.6 s

The checker proves the outputs and macro pins of the partition for every
power-up of the netlist, with ``scan_en`` at 0. It does not name the registers
one by one, so the 14 points are covered through the outputs and memory pins
that they drive. To see that it does decide them, ``make group-equiv-cases``
feeds bit 5 of the pool count from its own inverted output in a copy of the
synthesized netlist. The checker then fails in 41 s::

    Found difference for PO: mac_rrdy[1] (index 0)
    diagnosis: suspect: u_credit.available_cells[5]$_SDFF_PP0_ (DFFHQNx1_ASAP7_75t_L) net at its data, ...
    Verdict: NOT-EQUIVALENT (exit 1)

The same target gives the good netlist a budget of 3 s, and that proof fails as
undecided (exit 2, 14,777 points open). Either failure stops the target, as any
exit other than 0 does. ``make checks`` now runs both proofs after the layout,
and ``make check-cases`` runs the two bad inputs. The placed netlist's proof
(``make group-equiv``) still passes, in 21.9 s on a rebuild of the release
layout.

Proposal
--------

The RTL can be written so that the sign-off command proves all 14 points, and
it is also the cleaner design. The change is proposed here and not committed.

- In the credit unit, the reservation returned in a cycle and the claim of each
  port are selected, not summed. The RTL adds all four ports' reservations, but
  at most one is returned in a cycle, and a bring-up and an R_RDY never fall in
  the same cycle. The pool count then adds the returned cells, one reservation
  and one claim, and the held count of a port adds one claim.
- In the group configuration, ``base_fits`` compares with 256 the other ports'
  commitments plus the pending base share and grant, and again plus the held
  cells, instead of the larger of the two. The two forms are equal, because
  max(a, b) + s <= 256 exactly when a + s <= 256 and b + s <= 256.

The pool update then reads as follows::

    port_claim[port] = '0;
    if (reserve_return[port]) returned_reservation = reserved_cells[port];
    if (bring_up[port])       port_claim[port] = COUNT_BITS'(login_cells[port]);
    if (rrdy_grant[port])     port_claim[port] = COUNT_BITS'(cells_per_credit[port]);
    if (bring_up[port] || rrdy_grant[port]) claimed_cells = port_claim[port];
    ...
    available_cells <= available_cells + returned_cells + returned_reservation - claimed_cells;
    held_cells[port] <= held + port_claim[port];

Both changes were tried on copies of commit ``778fa7d``, built with ``make
group-floorplan`` and ``make bcp_group-final`` at ``NUM_CORES=2``, and judged
with ``signoff run signoff/bcp_group.toml --only rtl`` (then ``equiv,rtl`` and
``bench``) and ``-j 2``. The ``rtl`` check first ran on a DEF of each
floorplan. On the release RTL that gave the same 14 points as the routed
layout, so the floorplan stands in for the layout here.

.. list-table::
   :header-rows: 1

   * - RTL
     - Synthesized cells, area
     - Points left by ``rtl``
     - ``rtl`` check time
   * - release
     - 23,469, 15,524.3 um2
     - 14
     - 153 s (floorplan), 170 s (routed)
   * - credit unit changed
     - 23,326, 15,500.8 um2
     - 4 (``u_gcfg.base_fits``)
     - 135 s (floorplan)
   * - credit unit and ``base_fits`` changed
     - 22,997, 15,472.0 um2
     - 0
     - 42 s (floorplan), 44 s (routed)

On the routed layout of both changes the sign-off command gives::

    PASS  equiv        6 of 6 items passed, 32 s
    PASS  rtl          6 of 6 items passed, 44 s
       registers 8318 of 8318 registers' next states proved equal to the RTL

The change saves 472 cells and 52.2 um2 at synthesis. The routed layout has
268 more cells (29,019 against 28,751) and 14 um2 less area (17,028 against
17,042 um2). Its buffers rose by 922, 792 of them from hold repair (2,379
against 1,587), and its other cells fell by 654. The layout flow's final report
gives setup slack +38.1 ps against +29.4 ps, and hold slack +8.1 ps against
+9.5 ps.

The equivalence checker proves the release synthesized netlist equal to the
changed RTL (exit 0, 20.4 s), so the change keeps the partition's behaviour. It
also proves the changed routed netlist (exit 0, 27.4 s). The sign-off command's
bench check passes on the changed RTL, with 15 of 15 items in 118 s and
27.2 GB/s written and read.

Open
----

- The changed layout was judged only by ``equiv``, ``rtl`` and ``bench``. Its
  slack, its hold buffers and the rest of sign-off are not judged, and the top
  was not rebuilt on it. The credit-only change was not routed.
- Equivalence says that the netlist does what the RTL does, not that the RTL
  keeps the rule. The release and the R_RDY decision of one cycle stay "not
  checked" in the Interface specification's table of requests that meet.
- ``base_fits`` is a register, so it judges the pending base share of the cycle
  before. If a port in ``LINK_DOWN`` with its link request high becomes free to
  rise (its last queued frame done) in the cycle after a ``BASE_SHARE`` write,
  the new base share is applied on the old one's verdict. This was found by
  reading the RTL and has no test.
