Rebank record
=============

The memory release withdrew the 256x128 SRAM shape, so the frame store moved
from eight 256x128 macros per partition to sixteen 256x64 macros. Bank count,
depth and read latency are as planned.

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

Each bank's address and control now reach four macros, so each 64-bit slice
has its own copy of the bank address registers, and the four macros of a slice
face one pin channel (the specification, section Floorplan). The 4:1 bank
mux and the row register at the north edge still fit the cycle of the read.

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
     - bench, ten runs, sign-off run r02
   * - write and read rate, lowest group
     - 27.2 GB/s each
     - 27.20 GB/s each
     - bench, workload and one-row runs, sign-off run r02

No netlist of either level holds a 256x128 instance. The run-time copy of the
platform has the shape removed from its lists, and the netlist check of CI
fails on any such instance.
