Run 11: registered selects and scaled wire capacitance, stopped in placement
============================================================================

Run 11 is ``make signoff`` in a clean checkout of fa7a3db, 8 threads. It
stopped in global placement. Its changes came from reading run 09's routed
database, and the fix of its failure went into run 12.

Diagnosis of run 09
-------------------

Run 09 ended global routing at +0.111 ns, and the flow's own extraction of
the routed database (pattern rules, nominal) read -1.372 ns. The worst path,
from ``register_addr[10]`` to the enable of a condition-mask clock gate, was
reported on both databases with the same Tcl script (``report_checks -to``
the gate's ``GATE`` pin, slow corner):

.. list-table::
   :header-rows: 1

   * - Driver on the path
     - Load at global routing (pF)
     - Load extracted (pF)
   * - ``place14803`` (``sg13g2_buf_1``)
     - 0.082
     - 0.174
   * - ``place14293`` (``sg13g2_buf_1``)
     - 0.158
     - 0.210
   * - ``_74068_`` (``sg13g2_inv_1``)
     - 0.180
     - 0.229
   * - ``_76079_`` (``sg13g2_nor2_1``, into ``GATE``)
     - 0.111
     - 0.209
   * - slack
     - +0.619 ns
     - -1.372 ns

The data path is 13 cells of address decode, 6.0 ns at global routing and
7.8 ns extracted, on minimum-size cells that drive long nets. The second
group of misses starts at ``u_sequencer.events_q[5]``, an
``sg13g2_sdfrbpq_1`` that drives 0.296 pF extracted (1.57 ns). Of the 137
endpoints under 0 ns extracted, 48 are ``events_q`` to ``timer_value``, 16
``events_q`` to ``trigger_count``, and 21 plus 13 the address decode and
``bank_write`` into condition-mask gate enables.

Wire capacitance of every seventh signal net, global-routing estimate
against the nominal extraction:

.. code-block:: text

   estimate (fF)   nets   extracted / estimate, median
   under 5         3304   0.52
   5 to 20         1817   0.81
   20 to 50         958   1.03
   over 50          588   1.23

The routed lengths of nets over 100 um were 0.82 of their global-routing
lengths, so the long nets carry about 1.5 times the estimated capacitance
per micron. Sign-off scales the extraction by another 1.12 at the slow
corner.

Changes
-------

- RTL (fa7a3db): the register selects and byte writes are decoded from the
  request address and registered with the staged request. A write takes
  effect in the same cycle as before, the bench passed unchanged, and
  coverage and mutants passed (``signoff run --only coverage,mutants``).
- Flow: the estimates scale wire capacitance by 1.40 at the slow corner
  (1.12 x 1.25) and by 0.88 at the fast corner (sign-off's minimum scale).
- The ECO reroute ends at iteration 10, and the sign-off leaves out the
  kit's extra DRC rules, which took over 75 minutes a tile on this die.

Failure
-------

Synthesis gave 48,618 cells (37,611 without buffers and macros). Global
placement then diverged in the east capture strip:

.. code-block:: text

   1660 |   0.4395 |  4.731184e+06 |   +0.00% |  3.89e+23 |  (capture_stage2)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
   resulting in an invalid step length (Inf or NaN).

The region's overflow never moved from its first value, while in run 09 the
same region, with the same 7,391 um2 of cells in 17,000 um2, converged at
iteration 228. Two trials from run 11's netlist, 4 threads each, through
global placement:

.. list-table::
   :header-rows: 1

   * - Trial
     - Capture strips
     - Wire capacitance in placement
     - Result
   * - A
     - 80 um longer
     - scaled
     - converged (east strip at iteration 283)
   * - B
     - as planned
     - nominal
     - converged at iteration 450 (strips at 229 and 235)

Global placement now reads nominal capacitance, and the repairs after it
read the scaled figures (f35bb16). The strips stay as planned.

A run of 902b6f0 that was started at the same time as a fallback was
stopped at global routing once run 11's changes were ready.
