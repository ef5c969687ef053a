Rebank record
=============

The frame store of each partition moved from eight 256x128 macros to sixteen
256x64 macros when the memory release withdrew the 256x128 SRAM shape. Bank
count, depth and read latency are as planned. No design with the withdrawn
shape was built, and there is no layout to compare before and after. The
figures before the release come from the abstracts of the two shapes alone.

.. list-table::
   :header-rows: 1

   * - Item
     - Before the release
     - Now
   * - frame-store macros per partition
     - 8 of 256x128
     - 16 of 256x64
   * - macros per bank
     - 2, each 128 bits of the row
     - 4, each 64 bits of the row
   * - banks, rows per bank
     - 4, 256
     - 4, 256
   * - link and descriptor RAMs per partition
     - 2 of 128x64
     - 2 of 128x64
   * - SRAMs in the block
     - 80
     - 144
   * - frame-store macro area per partition
     - 11,236 um2 (16.72 x 84.0 um each)
     - 11,236 um2 (16.72 x 42.0 um each)
   * - frame-store macro pins per partition
     - 2,152 (269 each)
     - 2,256 (141 each)

Row r of a cell is stored in bank (start + r) mod 4 at the address of the
cell, and macro (b, s) holds bits 64s+63 to 64s of the rows of bank b. The four
macros of a slice, one per bank, face one pin channel. Each slice has a copy of
the bank address registers, so that an address fans out to the four macros of
one channel instead of crossing the store. The area is unchanged, and the 104
extra pins are the clock, enable and address pins of the eight added macros.
The wire that the new shape costs was not measured against a layout with the
old one.

The read path runs from a registered request through the read of the macros
(218 ps clock-to-output in their typical-only view, derated by 10%) and the 4:1
bank mux to the row register at the north edge. The timing and power views of
the memories are typical only, and the figures that rest on them are estimates.
These are the slack of the read path, the share of the memories in the power of
the partition (100.2 of 110.1 mW in run r11, and of 110.4 mW in run r09) and the power density of the
frame-store band.

Read latency
------------

In all runs, the top testbench measures the frame-store read of every request
made while no frame of its group is requested and not yet sent, whatever
discarded frames wait for release, from the request accepted at the partition
pins to row 0 at the partition output, and fails any read that takes other
than four cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Measured
     - Source
   * - read latency, worst idle request
     - 5 cycles
     - 4 cycles
     - bench, twelve runs, sign-off runs r21 and r22
   * - read latency behind discarded frames of the port
     - 5 cycles, and no gap after a queued frame
     - 4 cycles idle, no gap queued
     - partition bench, ``test=discard_idle`` (96 idle requests behind one to
       three discarded frames, six more waiting on the other ports) and
       ``test=discard_queued``, sign-off run r21
   * - write and read rate, lowest group
     - 27.2 GB/s each
     - 27.2000 GB/s each with the workload's frames, no stalled port-cycle;
       frames of one to four whole rows at one word per cycle stall single
       port-cycles at 3 of 240 seeds (``test=short_frames``, run r22)
     - bench, workload run, sign-off runs r09, r11 and r22 (27.2 GB/s each)

No netlist of either level contains a 256x128 instance. The shape is removed
from the lists of the run-time copy of the platform, and the netlist check of CI
fails on any such instance (it was seen to fail on a planted one). The sign-off
runs of r09 and r11 read netlists without it.
