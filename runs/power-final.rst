Power of the final databases
============================

Run ``power-final`` is ``make CHECK_STAGE=final check-power`` on the final databases of ``top-landing-2`` after its ECO and of ``tile-route-2``. It reads both levels' final netlists and the TT parasitics that sign-off extracted from them (``build/signoff/*/parasitics/TT.spef``, each tile copy under its own path), with the kit's TT Liberty of every threshold flavour and the top's ``func`` SDC.

Activity comes from the testbench itself. The bench runs each case on the two final netlists in Verilator with the cell models of the kit's Liberty, and the activity of every pin is written as SAIF over a window that opens once the case's register writes are acknowledged and the pipeline has filled (64 cycles beyond the latency of 49), and closes with the case's stimulus. OpenSTA then reads the SAIF onto the netlists and reports standard-cell power at TT. Every one of the 1,185,093 pins of the design took its activity from the simulation.

The three cases are the bench's own: ``workload`` (full load, every tile enabled at one symbol per cycle), ``idle`` (the clocks running, no valid symbol) and ``half_rate_8tiles`` (16APSK on a profile of eight tiles, one symbol every other cycle).

.. list-table::
   :header-rows: 1

   * - case
     - window (ns)
     - top (mW)
     - sixteen tiles (mW)
     - together (mW)
     - share of full load
   * - ``workload``
     - 1,241 to 3,493
     - 24.41
     - 143.82
     - 168.22
     - 100%
   * - ``idle``
     - 834 to 3,446
     - 2.67
     - 2.54
     - 5.21
     - 3.1% (limit 15%)
   * - ``half_rate_8tiles``
     - 970 to 3,398
     - 13.88
     - 37.36
     - 51.24
     - 30.5% (limit 45%)

The top's figure is the design's total less the sixteen tile instances, as ``report_power -instances`` gives them. The same run reports 99.7% of the flops behind a clock gate (48,399 of 48,555; the top 7,519 of 7,627 and each tile 2,555 of 2,558) against the 92% of the specification, and an SLVT share of 5.5% of the cells of both levels (19,430 of 352,920) against 32%. The script's lines:

.. code-block:: text

   power workload: 168.221 mW, of it tiles 143.815 mW, window 1241 to 3493 ns, activity on 1185093 of 1185093 pins (100.0%)
   power idle: 5.212 mW, of it tiles 2.543 mW, window 834 to 3446 ns, activity on 1185093 of 1185093 pins (100.0%)
   power half_rate_8tiles: 51.241 mW, of it tiles 37.361 mW, window 970 to 3398 ns, activity on 1185093 of 1185093 pins (100.0%)
   power ratio idle / workload: 3.1% (limit 15%) PASS
   power ratio half_rate_8tiles / workload: 30.5% (limit 45%) PASS
   flops behind a clock gate: 99.7% (48399 of 48555; top 7519 of 7627, tile 2555 of 2558) (limit at least 92%) PASS
   SLVT cells: 5.5% (19430 of 352920; top 2262 of 56360, tile 1073 of 18535) (limit at most 32%) PASS

The ratios are those of ``top-landing-1`` (3.1% and 30.5%, with 168.4 mW at full load there), since the ECO changed few cells and the tile is the same. At idle the tiles draw 2.5 mW against 143.8 mW at full load, and the top 2.7 mW against 24.4 mW. At half rate on eight tiles the top draws 57% of its full-load power, which fits its front end, minimum tree and derotator running at the symbol rate whatever the tile count.

Sign-off's own power check reads 111.3 mW for the same design, because it averages over the whole 3,603 ns of its workload run, reset and fill included, while this run opens its window only once the pipeline is full. The figures rest on one TT corner and one run of each case. Verilator simulates the netlists without delays, so the activity holds no glitches. Leakage at SS, about seven times that at TT, was not reported.
