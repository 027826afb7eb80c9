Run 30: release 1.0 rebuilt on another machine
==============================================

Run 30 is ``make signoff`` from a clean clone of 765dbf8 (release 1.0),
placed beside a checkout on another machine of the project's kind (AMD EPYC,
15 cores, the flow's 8 threads, Yosys 0.69+post, OpenROAD 26Q2, KLayout
0.30.8). It took 108 minutes, 84 of them to the sign-off verdict. It did not
repeat run 29.

Result
------

.. code-block:: text

   FAIL  record       17 of 19 items passed, 0 s
           fail excepted_endpoints: 13282, recorded as 13264 (within 0.02)
           fail wire_length_um: 5.1892e+06, recorded as 5.0786e+06 (within 1.02e+05)
   SIGNOFF FAIL trg (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every other sign-off check passed, the lock check included. Every project
check passed but ``rc_correlation`` (2,719 of 11,190 nets, 24.3%, within
10%).

.. list-table::
   :header-rows: 1

   * - Setup WNS (ns)
     - Run 28
     - Run 30
   * - after placement
     - +0.640
     - +0.618
   * - after the clock tree
     - +0.362
     - +0.444
   * - after global routing, before repair
     - -0.240
     - -0.720
   * - after global routing
     - +0.387
     - +0.490
   * - routed, extracted
     - -0.326
     - +0.095
   * - final, the flow's extraction
     - -0.068
     - +0.103
   * - sign-off
     - +0.076
     - +0.234

Synthesis gave the same 48,427 cells as the record. Placement ended with
46,962 cells against 46,886, power was 41.23 mW against 41.59 mW at the
slow corner, and ``core_clk`` skew at the slow corner was 0.782 ns against
0.740 ns.

Where it departs
----------------

Run 30's synthesized netlist has run 28's hash, and its floorplan database
does not. Run 31, the same commit on this project's own machine, gave run
30's hash at every stage, so the two machines agree with each other and
differ from the machine of runs 28 and 29. The floorplans differ in 24
bytes, which are the rows of four port registers (``req_write``,
``u_axi_slave.state[2]``, ``u_axi_slave.write_ready`` and a tie) beside
their pins.

The floorplan stage gathered each port's registers with ``lsort -unique``
on their handles and then placed them by pin position. Registers that share
a pin keep the order of that list, and a handle's string is the object's
memory address, so their rows followed the host's allocator. On the
project's current machine, 765dbf8 built with malloc on transparent huge
pages (``GLIBC_TUNABLES=glibc.malloc.hugetlb=1``), which that machine's
kernel gives only on request (``always [madvise] never``), reproduced run
28 byte for byte at every stage from the floorplan to the final database,
DEF and netlist:

.. code-block:: text

   2_floorplan.odb  17c2b0bc...  run 28 17c2b0bc...   (default allocator: 8f3f3563..., run 30's)
   4_cts.odb        72fe3ff6...  run 28 72fe3ff6...
   5_route.odb      d88a6ced...  run 28 d88a6ced...
   6_final.odb      76e6e06a...  run 28 76e6e06a...
   6_final.def      e0993af4...  run 28 e0993af4...

Commit 3bf92e0 orders the registers and the members of each placement
guide by instance name. With it, the floorplan is the same under the
default allocator, ``hugetlb=1`` and ``mmap_threshold=32M``, and a 4-thread
run gave the same databases through global routing under the default
allocator and ``hugetlb=1``. Release 1.0 keeps the old ordering, so a
rebuild of 765dbf8 gives run 28's design only on a host whose allocator
lays out memory as that machine's did, and run 30's design elsewhere. Its
record check then fails as above.

Not checked
-----------

Run 30's GDS hash differs from run 31's while their DEFs agree. The GDS
holds its write date, and run 30's GDS was not at hand to compare without
it.
