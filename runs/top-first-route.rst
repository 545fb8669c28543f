Top: first routed database and its sign-off
===========================================

Run ``top-route-1`` took ``samos_bps`` from placement to GDS on the routed tile's views (commit 4010bce, which holds the repair at global routing that the run used). The clock tree and its repair took 44 minutes, global routing with repair 41, detailed routing 2 hours 35 minutes at 8 threads and the final steps 18. Detailed routing started from 15,175 violations and ended with none.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15175.     (first pass, 28 minutes)
   [INFO DRT-0199]   Number of violations = 1392.
   [INFO DRT-0199]   Number of violations = 750.
   [INFO DRT-0199]   Number of violations = 45.
   ...
   Elapsed time: 2:35:00[h:]min:sec. CPU time: user 51281.42
   cells 53,118, of which SLVT 2,068 (3.9%)

A sign-off run of every check but the function, proof and deck groups (``--only``, out folder ``samos_bps_diag``) then read the routed top:

.. code-block:: text

   FAIL  structure    unread_input: s_axis_tdata[31]
   FAIL  crossings    88 crossings with no [[crossing]] entry
   FAIL  electrical   slew/func/SS: 7571 pins over; worst u_cordic_rotate/m_axis_tdata[40]$_DFF_P_/SE 329.4 ns
   OPEN  slack        setup/func/SS: -0.050907 ns, u_ring_track/g_radius[4].radius[10] to u_ring_track/offset[13]; 79 of 15513 endpoints
                      hold/func/FF: -0.000678 ns, scan_in[7] to u_regfile/g_profile[2].g_ring[0].offset_word[11]/SI
   OPEN  clocks       slew/func/TT: 76.127 ps (at most 60), u_regfile/g_profile[1].g_ring[6].weight_word[2]/CLK; 12 of 7300 pins over
   FAIL  ir           drop/VDD: 2.825 %, drop/VSS: 2.9261 % (at most 2)
   PASS  placement, grid, macros, power (109.9 mW), parasitics, corners, sdc, constrained, exceptions

The registers on port paths were within their allowance (``s_axis_`` 21.2 ps, ``m_axis_`` 14.7 ps, ``scan_in`` 21.6 ps of 44.4 ps at SS, from the flow's clock report), which closes the skew that the clock-tree run had left at the ``s_axis_`` input gate.

Causes:

- ``scan_en`` is held at 0 by case analysis in every timing session of the flow, so neither repair buffered it, and the port drove all 7,310 scan flops.
- Bit 31 of the symbol word is reserved and ignored, and the crossings had not been listed. Both are configuration, now in ``signoff/samos_bps.toml``.
- The worst setup paths run from the learned radii through the ring decision and the 8:1 select of the ring's constants. Their capture registers were clocked 107 ps before the radius registers that launch them: the radius registers hang two stages deeper, below a leaf buffer and their clock gate, and the decision's gate had been moved up a stage to help the update. The update path (``ring`` to the radii) missed by 7 ps at the same time, so the two halves of the loop together are short, not only skewed.
- The tiles' column clock buffers each drive four tile clock pins, and the outer tiles see 137 ps of slew at SS. This is inside the tile's Liberty tables and is not judged, but it lengthens the tile's clock-to-output; ``lm_sum`` of tile 11 to the column minima missed by 21 ps.
- The static drop peaks over the spine and the inner tiles. With the bumps 43.2 um apart and only one 1.6 um M9 strap of each net under a bump, most of the drop is in M9 and M8, which sign-off reads at about 0.4 ohm a square.

The scan-enable tree, the clock-pin slew and the setup misses were taken to an ECO on this database, and the supply mesh to a second scripted stage after it (``top-eco``). Widening every M8 and M9 strap from 1.6 to 6 um and repeating the vias over the wider crossings, tried first on this database alone with a scratch copy of the configuration that named it, read 1.61% on VDD and 1.70% on VSS (``--only power,ir``, out folder ``grid_test``).

Not run on this database: bench, coverage, mutants and gate-level simulation (the function is in CI), equivalence, rtl, DRC and LVS.
