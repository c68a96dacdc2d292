Twiddle multiplier count, 2026-12-23
====================================

``TWIDDLE_MULTIPLIERS`` was to be set to the count whose synthesized size lies nearest the planned 31,000
cells. The synthesis count record gives 40,301 scan netlist cells with three multipliers and 38,137 with two, so
two is nearer. The testbench was then built at both counts from the same RTL and run in full.

.. list-table::
   :header-rows: 1

   * - run
     - three multipliers
     - two multipliers
   * - ``test=workload``: ``range_cycles``
     - 653 (bound 800)
     - 1,036 (bound 1,200)
   * - ``test=workload``: ``azimuth_cycles``
     - 19,506 (bound 24,000)
     - 24,909 (bound 36,000)
   * - ``test=framing``: worst pulse, last sample to ``evt_pulse_done``
     - within the bound
     - 1,556 cycles, over the 1,200 bound (16 failures)

.. code-block:: text

   BENCH FAIL pulse 7 done 1471 cycles after its last sample (cycle 236887)
   BENCH FAIL pulse 8 done 1556 cycles after its last sample (cycle 236887)

The failing case is the sparse-valid pulse of design review R1. A pulse with ``smp_valid`` high one cycle in three
ends about 765 cycles after its start. With two multipliers its range compression takes about 1,030 cycles, so it
still runs when the next pulse, started 1,300 cycles after it, has landed, and that pulse's compression begins
late. Its last sample to ``evt_pulse_done`` is then over 1,200 cycles. With three multipliers the same sequence
stays inside 800.

Decision: ``TWIDDLE_MULTIPLIERS`` stays 3. Two multipliers save 2,164 cells (5%) but miss a throughput bound of
the specification at a legal input, and a bound outranks the size estimate. The cell count with three multipliers
is over the plan by 30%, which the size check's 1.5 times margin on the specification's 62,000-cell ceiling still
covers.

Not run: placement at two multipliers.
