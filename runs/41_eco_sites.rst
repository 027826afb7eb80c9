Run 41: where the ECO sites lie
===============================

Run 41 is a 4-thread trial of release 1.1's flow through global placement
(``FLOW_THREADS=4 make global_place``), before any spare was laid down. It
serves only to place the spare clusters of release 1.2, so it was not
carried further.

The synthesized netlist is flat, and ABC's gates carry no unit name, but
every register keeps its RTL name. The registers of each ECO site were
therefore located by name on ``3_1_global_place.odb``. The rows give the
10th and 90th percentile of their places in um.

.. code-block:: text

   cond_mask          1376  x 1047..2023  y 427..718
   u_register_file     519  x  658..1353  y 389..847
   slot_length         512  x  452..1699  y 794..1100
   counter_value        64  x  175..545   y 556..684
   timer_value          48  x  283..756   y 707..752
   cond_target          48  x 1095..1307  y 737..775
   level_lanes          64  x 1213..1427  y 798..828
   trigger_count        16  x 1570..1664  y 760..798
   u_sequencer          96  x  601..1756  y 336..718
   resp_rdata           32  x  835..954   y 423..491
   req_wdata            32  x 1081..1207  y   4..30

The sequencer's conditions, counters, timers and levels and the register
file's decode and read data meet in a band from about 560 to 840 um above
the die's south edge, between x 300 and 1,800 um. The specification's
spare plan puts its extra row of clusters there.

Run 41 stopped after global placement, and nothing else was judged on it.
