Rebank record
=============

The memory release withdrew the 256x128 SRAM shape, so the frame store moved
from eight 256x128 macros per partition to sixteen 256x64 macros. Bank count,
depth and read latency are as planned. No design with the withdrawn shape was
built here, so there is no layout to compare before and after. The figures in
the "before" column come from the shapes' abstracts alone.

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

Row r of a cell lives in bank (start + r) mod 4, at the cell's address, and
macro (b, s) holds bits 64s+63 to 64s of bank b's rows. The four macros of one
slice, one per bank, face one pin channel, and each slice has its own copy of
the bank address registers, so that an address fans out to four macros of one
channel instead of crossing the store. The area is unchanged, and the 104 extra
pins are the eight more macros' clock, enable and address pins. The wire that
the new shape costs was not measured against a layout with the old one.

The read path is a registered request, the macros' read (218 ps
clock-to-output in their typical-only view, derated by 10%), the 4:1 bank mux
and the row register at the north edge. The memories' timing and power views
are typical only, so every figure that rests on them is an estimate: the read
path's slack, the memories' share of the partition's power (100.2 of 110.4 mW
in run r09) and the frame-store band's power density.

Read latency
------------

The testbench measures the frame-store read from a request accepted at the
partition pins to row 0 at the partition output, for every request issued while
the reader is idle, in every run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Measured
     - Source
   * - read latency, worst idle request
     - 5 cycles
     - 4 cycles
     - bench, eleven runs, sign-off run r09
   * - write and read rate, lowest group
     - 27.2 GB/s each
     - 27.2000 GB/s each, no stalled port-cycle
     - bench, workload run, sign-off run r09

No netlist of either level holds a 256x128 instance: the run-time copy of the
platform has the shape removed from its lists, CI's netlist check fails on any
such instance (and is seen to fail on a planted one), and the sign-off runs of
r09 read netlists without it.
