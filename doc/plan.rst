Samos-BPS design plan
=====================

Samos-BPS is a blind-phase-search carrier tracker for the APSK constellations of DVB-S2X. It accepts one symbol per cycle of ``clk`` at 1.125 GHz and returns each symbol derotated, with its ring index and its unwrapped phase estimate. A front end converts the symbol to polar form, decides its ring against learned radii and scales its angle by the ring's point count. Sixteen copies of one hardened test-angle tile score the symbol against their test angles over a 32-symbol sliding window. The top takes the global minimum, unwraps it modulo the constellation's symmetry and derotates a delayed copy of the symbol. The macro is built in ASAP7 and holds no SRAM.

Ports, registers and the rules for concurrent requests are specified in the interface document (Samos-BPS interface). This document gives the function bit for bit, the pipeline, and the physical plan. The NumPy model in ``model/`` implements this document and matches the RTL bit for bit and cycle by cycle for any pattern of ``s_axis_tvalid``.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - signal layers
     - supply layers
   * - top
     - ``samos_bps``
     - 1
     - M1 to M7
     - M1 to M9, M8 and M9 only for supply
   * - tile
     - ``bps_tile``
     - 16
     - M1 to M5
     - M1 to M5

The tile is hardened once and placed sixteen times. Every copy is the same GDS and netlist, and a copy learns its place from the static ``tile_id`` input that the top ties. The package parameter ``TEST_ANGLES`` (written K below) sets the test angles of one tile. The design has B = 16 K test angles in all.

The requirements planned 22,000 cells for the tile and 16,000 for the top's own logic, with K between 6 and 10 to be set by the first synthesis. The tile synthesized to 11,900 cells at K = 8, so K is 10, the value nearest the planned size, and the tile places at 15,400 cells. The top synthesized to 40,026 cells of its own before the landing stage (run ``top-closure-1``), and the planned size of the top is 40,000 synthesized cells. The register file alone holds 3,752 flops (eight profiles of 383 bits, the MODCOD map, control and the active profile), and the two CORDICs, mapped for speed, take 12,800 cells. The planned sizes are corrected to these figures, and no logic was added or removed to move them. The size check allows 1.5 times the specification's planned count of 53,400, twice the planned 40,000.

Number formats
--------------

Angles are unsigned 14-bit fractions of a turn, and arithmetic on them wraps modulo 2^14. The symbol's I and Q are 12-bit two's complement. Distances are unsigned 6 bits, saturated. Window sums are unsigned 11 bits (32 x 63 = 2,016 needs no saturation). In every minimum, ties go to the lowest test angle. ``a >>> n`` is an arithmetic shift right (rounding towards minus infinity), and ``mod`` always gives a result in [0, m).

Pipeline
--------

A symbol presented on ``s_axis`` in cycle 0 (sampled at the rising edge that ends cycle 0) is held in the input register during cycle 1. Stage n is the register that holds the symbol during cycle n, and the logic of cycle n computes stage n+1. Every stage loads only when it holds a valid symbol, through a clock gate, and its valid bit moves every cycle, so the latency is the same for every pattern of valid cycles.

.. list-table::
   :header-rows: 1

   * - unit
     - logic cycles
     - result in stage
   * - input register
     - 0
     - 1
   * - polar conversion (``bps_cordic_vector``), MODCOD map read in cycle 1
     - 1 to 7
     - 8
   * - restart decision and active profile load, reading stage 7
     - 7
     - active profile
   * - ring decision (``bps_ring_track``), ring table captured beside it
     - 8
     - 9
   * - tracker update, window counts, ring constants selected, reading stage 9
     - 9
     - radii, counts
   * - scaling (``bps_angle_scale``)
     - 9, 10
     - 11
   * - broadcast registers in the spine (``bps_broadcast``)
     - 11
     - 12 (``bc_valid`` and ``bc_enable`` in stage 11)
   * - tile: input register, offset, fold, weight and saturation, window sum, local minimum (two stages), output register
     - 12 to 19
     - 20 (``lm_``)
   * - landing registers of the tile minima, in the spine under each column (``bps_min_tree``)
     - 20
     - 21
   * - column minimum, global minimum (``bps_min_tree``)
     - 21, 22
     - 23
   * - phase of the winning test angle (``bps_unwrap``)
     - 23
     - 24
   * - unwrap, one-cycle loop (``bps_unwrap``)
     - 24
     - phase register
   * - symbol delay line (``bps_symbol_delay``)
     - 1 to 39
     - 40
   * - derotation CORDIC (``bps_cordic_rotate``), reading the phase register in cycle 40
     - 40 to 46
     - 47
   * - gain correction
     - 47
     - 48
   * - rounding, saturation, output register
     - 48
     - 49

The latency from ``s_axis`` to ``m_axis`` is 49 cycles, against the limit of 56. The estimate for symbol n is taken from the window that ends with the symbol presented 15 cycles after it: that symbol's estimate enters the phase register at the end of cycle n + 15 + 24 = n + 39, and the derotator reads the register in cycle n + 40. At full rate the window therefore spans symbols n-16 to n+15. At lower rates it is less centred, and no symbol ever waits for a later one.

Polar conversion
----------------

``bps_cordic_vector`` works on 17-bit two's complement x and y and an 18-bit angle z in units of 2^-16 turn.

1. x0 = I x 4, y0 = Q x 4.
2. If x0 < 0 and y0 >= 0, then (x, y, z) = (y0, -x0, 16384). If x0 < 0 and y0 < 0, then (x, y, z) = (-y0, x0, -16384). Otherwise (x, y, z) = (x0, y0, 0).
3. For i = 0 to 13: if y >= 0, then x = x + (y >>> i), y = y - (x >>> i), z = z + A_i, else x = x - (y >>> i), y = y + (x >>> i), z = z - A_i (all on the values before the step).
4. Magnitude m = (x + 2) >>> 2 (13 bits unsigned) and angle theta = ((z + 2) >>> 2) mod 2^14.

The angle table is A_i = floor(atan(2^-i) / 2 pi x 65536 + 0.5):

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - A_i
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1

Cycle 1 does step 2 and iterations 0 and 1, each later cycle two iterations, and cycle 7 also the rounding of step 4. The magnitude carries the CORDIC gain (1.6468), and the radii in the register file are in the same units.

Profiles and restarts
---------------------

The MODCOD map gives each symbol its profile p, read in cycle 1 from the symbol's MODCOD. A profile holds the ring count, the tile count, the symmetry S = 2^s, the test-angle base and step, and for each ring its point count P, weight w, phase offset phi, anchor flag and initial radius. The interface document lists the fields.

In cycle 7 the symbol in stage 7 is a restart if it is the first symbol since reset, if its profile differs from that of the previous symbol, or if the profile of the previous symbol has been written since that symbol passed stage 7. A restart loads the active profile from the register file at the end of cycle 7 and reloads the learned radii from the profile's initial radii (R_r = initial radius x 256). Only cycle 8 reads the active profile, in the ring decision and the scaling stage's input registers. Every value that a later stage needs (the ring's P, w, phi and anchor flag, and the profile's base, step, s and tile count) travels with the symbol, so a symbol sees one profile throughout, even when the next symbol reloads the active profile.

A restart clears every row valid bit and every window sum together, in the tiles, and the window counts at the top. The unwrap takes an estimate only when its window holds at least 16 symbols since the last restart, and at least ``anchor_min`` symbols on anchor rings (see below). Otherwise it holds its phase.

Ring decision and radius tracker
--------------------------------

The tracker keeps eight learned radii R_r, unsigned 21 bits with 8 fractional bits. In cycle 8, with Ri_r = R_r >>> 8 and rings the active ring count:

* g_r = 1 when r < rings - 1 and 2 m > Ri_r + Ri_(r+1), for r = 0 to 6, else 0.
* The ring is the number of g_r that are 1. A magnitude exactly at a midpoint goes to the inner ring.

In cycle 9, with ``track_enable`` set, the radius of the symbol's ring moves by R_r = R_r + (((m x 256) - R_r) >>> ``track_shift``), with ``track_shift`` as it stands in cycle 9. The update of a symbol is dropped if it is in stage 8 or stage 9 during a cycle in which a restart reloads the radii, because it belongs to the old profile.

The tracker's recurrence is radius, ring decision, ring register, update, radius, and nothing else hangs on it. Cycle 8 ends at the ring register. Beside it, stage 9 captures the ring table of the active profile (P, w and the anchor flag of all eight rings, and for each ring the angle less the base and that ring's phi, which the scaling stage forms) as the decision saw it, each ring's entry behind a clock gate of its own, and the ring's constants are selected from that copy by the registered ring in cycle 9, where the scaling and the window counts take them. A restart of the next symbol, which reloads the active profile at the end of cycle 8, therefore leaves the symbol's constants as they were in cycle 8. Each ring has its own update beside its radius register, R_r + (T >> k) - (R_r >> k) - (T mod 2^k < R_r mod 2^k) with T = m x 256 and k = ``track_shift``, so no select of the radii sits ahead of the adder. T >> k and T mod 2^k are shared by the rings. They and the update enable are formed in cycle 9 from ``CONTROL`` as it stands in cycle 9, and nothing else is moved ahead of the loop. The clock gate of radius r opens on reset, on a reload, or when stage 9 holds a valid symbol of ring r with ``track_enable`` set and no reload in that cycle or the one before. A reload takes priority over the update. The table copy loads on every valid symbol in stage 8, so that it never depends on when the register file reloads the active profile. In mission mode every output of the top is the same in every cycle as with the design frozen at a913b55, which selected the constants in cycle 8 and shared one update behind an 8:1 select of the radii. A sequential equivalence proof at the ports of ``bps_ring_track`` and ``bps_angle_scale`` together (``make check-equiv``) shows it, with the frozen modules kept as proof inputs in ``formal/frozen/``. In scan capture (``test_mode`` high) every radius gate opens and each register loads its own update, where the frozen design loaded the decided ring's update into all eight, so the two differ there and the scan patterns are those of the new netlist.

Window counts
-------------

Also in cycle 9, for each valid symbol, the top keeps two counts of the symbols in the window:

* fill: 1 at a restart, else min(fill + 1, 16).
* anchors: the number of the last 32 symbols since the restart that lie on a ring whose anchor flag is set, kept with a 32-bit history.

The symbol's estimate is usable when fill = 16 and anchors >= ``anchor_min``, and this flag travels with the symbol to the unwrap. A profile sets a ring's anchor flag (``RING`` bit 31) when its point count equals S. The hardware reads only the flag. Without an anchor symbol in the window a constellation whose other rings have a larger common symmetry is ambiguous (16APSK 4+12 with only outer-ring symbols repeats every twelfth of a turn), and the estimate could move by a fraction of 1/S turn that the unwrap would accept.

Scaling
-------

In cycles 9 and 10, with beta and delta the base and step that travel with the symbol from stage 9:

* the offset angle c = (P x ((theta - beta - phi) mod 2^14)) mod 2^14,
* the scaled step s = (P x delta) mod 2^14,
* the weight w, passed on.

theta - beta - phi is formed in cycle 8 for every ring of the active profile, and the registered ring selects the symbol's value in cycle 9. Both products are formed in cycle 10 from P, delta and the difference held in stage 10, so no arithmetic follows the select.

These go to the tiles as ``bc_angle``, ``bc_step`` and ``bc_weight``, with ``bc_restart``. Tile t is enabled for a symbol when t < the active tile count. ``bc_valid`` and ``bc_enable`` are one cycle ahead of the data that they qualify, so that the tile can register them before they reach a clock gate.

Test-angle tile
---------------

Test angle b = ``tile_id`` x K + k, for k = 0 to K-1, stands for the carrier phase beta + b x delta. For each symbol that the tile is enabled for:

1. Offset: e_k = (c - b x s) mod 2^14, read as two's complement in [-8192, 8191].
2. Fold: a_k = min(abs(e_k) >>> 3, 1023).
3. Weight and saturation: d_k = min((a_k x w) >>> 10, 63).
4. Window: row j = wp receives d_k for every k. At a restart every sum is set to d_k, the row valid bits to row j alone. Otherwise sum_k = sum_k + d_k - (old row j valid ? old d_k of row j : 0) and row j becomes valid. The write pointer wp then advances by one, modulo 32.
5. Local minimum: the least sum_k, and its k, ties to the lowest k.

The tile reports ``lm_valid``, ``lm_sum`` and ``lm_index`` (k) in stage 20.

The weight sets the distance scale of each ring. The distance is zero where a x w < 1,024 and saturates where a x w >= 64,512, so the saturation bound is 63 times the zero bound. At w = 255 the distance is zero below abs(e) = 40 and saturates from abs(e) = 2,024. At w = 45 it is zero below abs(e) = 184 and never saturates. A clean window scores zero on every test angle that lies inside the zero region of all its symbols, and the lowest-angle rule then biases the estimate towards the first of them. The ring with the most points (the outermost of them, if several have as many) has the narrowest zero region in actual angle, so it sets this tie region. A profile gives that ring the smallest weight whose zero bound stays below half of its scaled step s, and weights every other ring in proportion to radius / P, the distance between neighbouring points on that ring, so that each distance follows the arc length to the nearest point. The distance is linear in the error because a square law in 6 bits saturates at eight times its zero bound, and with the zero bound held below half a step the outer ring then saturated at 2.6 degrees of error. In model runs of 20,000 symbols on 16APSK 4+12, the square law counted slips up to 31 dB Es/N0 on 16 tiles and 36 dB on 8 tiles, and the linear distance none down to 22 dB on both (design review, finding N3). An ``anchor_min`` of 4 keeps a window with a single inner-ring symbol from moving the estimate.

The tile's history keeps K x 32 x 6 bits in flops (1,920 at K = 10), with one clock gate for each row.

Step and fold
-------------

A profile with n tiles has B = n K test angles, which span one symmetry period, span = 2^(14-s). With K = 10, B carries a factor of 5 and never divides the span, so a profile's step is rounded up, delta = ceil(span / B). The grid then covers the span without a hole, and overlaps it by B x delta - span. Each test angle with b x delta >= span falls, modulo the span, o = ceil(span / delta) x delta - span above a test angle of the first pass, so the spacing there is o on one side and delta - o on the other. When no test angle reaches past the span, the one short spacing is the last, from test angle B-1 to test angle 0 one span on, of delta minus the overlap. The base moves the whole grid and changes no spacing. Rounding down instead would leave a hole of span - (B-1) x delta at the fold (121 LSB for 16APSK on 16 tiles, where the step of 25.6 LSB is 26 rounded up and 25 rounded down), with an error of up to half of it.

For the constellations of the testbench's cases on 16 and on 8 tiles the rounding gives the figures below, in LSB of 2^-14 turn of carrier phase. The zero bound is that of the ring with the most points, at the weight that the rule of the test-angle tile gives it, divided by its P. A test angle scores zero on that ring while it lies closer than this to the symbol's angle.

.. list-table::
   :header-rows: 1

   * - constellation
     - S
     - tiles
     - span / B
     - step delta
     - overlap
     - test angles past the span
     - smallest spacing
     - zero bound
   * - 8APSK 2+4+2
     - 2
     - 16
     - 51.2
     - 52
     - 128
     - 2
     - 24
     - 24.0
   * - 8APSK 2+4+2
     - 2
     - 8
     - 102.4
     - 103
     - 48
     - 0
     - 55
     - 50.0
   * - 16APSK 4+12
     - 4
     - 16
     - 25.6
     - 26
     - 64
     - 2
     - 12
     - 12.7
   * - 16APSK 4+12
     - 4
     - 8
     - 51.2
     - 52
     - 64
     - 1
     - 12
     - 25.3
   * - 32APSK 4+12+16
     - 4
     - 16
     - 25.6
     - 26
     - 64
     - 2
     - 12
     - 12.5
   * - 32APSK 4+12+16
     - 4
     - 8
     - 51.2
     - 52
     - 64
     - 1
     - 12
     - 24.5
   * - 64APSK 16+16+16+16
     - 16
     - 16
     - 6.4
     - 7
     - 96
     - 13
     - 2
     - 3.0
   * - 64APSK 16+16+16+16
     - 16
     - 8
     - 12.8
     - 13
     - 16
     - 1
     - 3
     - 6.0

The zero region is sized on the step, and a spacing at the fold that is narrower than the zero region is allowed. On a clean window that holds symbols of the ring with the most points and of an anchor ring, every test angle that scores zero on all of its symbols lies, modulo the span, closer to the carrier phase than the zero bound plus the deviation of a symbol from its ideal angle. Whichever of several such test angles wins the tie, the error of the estimate at the fold stays within that distance, and the bound of a clean estimate (half a step plus twice the largest deviation) holds there as on the rest of the grid. The lowest-angle rule gives such a tie to the test angle of lower b, so a test angle past the span wins only where it scores strictly less than its neighbours of the first pass. Sizing the zero region on the smallest spacing instead is not possible for every profile, because the zero bound would have to stay below half of that spacing. For 16APSK on 16 tiles (6 LSB) this needs a weight of 128 on the outer ring instead of 54, and for 64APSK on 16 tiles (1 LSB) it lies below the 2.5 LSB that the largest weight of 255 gives on a ring of 16 points.

Minimum and unwrap
------------------

``bps_min_tree`` first registers the ``lm_valid``, ``lm_sum`` and ``lm_index`` of every tile in landing registers (stage 21), which sit in the spine under the tile's column behind one clock gate per column. The path from a tile into the spine is then wire and repeaters only. Without this stage an outer-row tile's outputs crossed up to two tile pitches and then two compare levels in one cycle, which failed setup at SS by 13.2 ps in sign-off and by 24.9 ps in flat timing (run ``top-closure-1``). The tree then takes the minimum in two stages from the landing registers, first over the four tiles of each column and then over the columns. A tile counts only when its landed ``lm_valid`` is set and its bit of the enable mask that travels with the symbol is set. The winner is b = ``tile_id`` x K + ``lm_index``, ties to the lowest b.

Every per-symbol field that meets the output of the compare is carried one stage further to match the landing stage. A field left one stage short would, at a change between profiles of different base, step or S, combine the winner of one symbol with the profile of the next.

.. list-table::
   :header-rows: 1

   * - field
     - carried by
     - from stage
     - registered in stages
     - read in cycle
   * - enable mask (tile count)
     - ``bps_min_tree``
     - 10
     - 11 to 21
     - 21
   * - base beta and step delta
     - ``bps_unwrap``
     - 9
     - 10 to 23
     - 23
   * - symmetry s
     - ``bps_unwrap``
     - 8 (active profile)
     - 9 to 24
     - 24
   * - usable flag (fill and anchor count since the restart)
     - ``bps_unwrap``
     - 10
     - 11 to 24
     - 24
   * - I, Q, MODCOD and valid
     - ``bps_symbol_delay``
     - 1
     - 2 to 40
     - 40
   * - ring
     - ``bps_symbol_delay``
     - 9
     - 10 to 40
     - 40

The restart flag reaches the unwrap only through the usable flag, because a restart sets the fill to 1 and clears the anchor history in cycle 9.

In cycle 23 the winner's phase is est = (beta + b x delta) mod 2^14. In cycle 24, for a valid and usable symbol, with span = 2^(14-s) and the phase register ph:

* before the first estimate since reset: ph = est, and the unwrap is locked;
* after it: f = ((est - ph + span/2) mod span) - span/2, ph = (ph + f) mod 2^14, and the slip count increases by one when abs(f) > span/4.

A step of more than a quarter of the symmetry span is the kind that starts a slip, so it is counted. The reported phase is ph. It includes no ring offset.

Tracking in noise
~~~~~~~~~~~~~~~~~

The unwrap holds its phase while fewer than ``anchor_min`` of the 32 window symbols lie on an anchor ring, which at ``anchor_min`` 4 is the binomial chance of fewer than 4 anchor symbols in 32. The phase of 32APSK 4+12+16, with one symbol in eight on its anchor ring, is therefore held for about 42% of the symbols (36% at 12 dB, where ring errors add anchor symbols), that of 16APSK 4+12 for about 2.5%, and 8APSK 2+4+2 and 64APSK 16+16+16+16 never hold. ``SLIPS`` counts every step of more than a quarter of the span, so an estimate that jumps and later returns counts two slips and leaves none. Near the level at which it stays at 0, ``SLIPS`` reads up to some hundred times the lasting slips, which move the phase to another multiple of 1/S turn. The table gives both per 10^4 symbols, measured in the model at 10 test angles a tile with known radii, 50,000 symbols a point in AWGN at full rate, as the worse of a static carrier and a ramp of 1/16384 turn a symbol (run ``model-tracking``). The tracker slips tens of times every 10^4 symbols at 12 to 16 dB, and is free of lasting slips only from 20 to 22 dB. This is a known limit of the 32-symbol window. The figures do not cover the radius tracker, an amplitude error, phase noise, faster ramps or partial symbol rates.

.. list-table::
   :header-rows: 1

   * - profile
     - tiles
     - phase held
     - SLIPS (lasting) at 8 dB
     - at 12 dB
     - at 16 dB
     - at 20 dB
     - SLIPS at 0 from
     - lasting slips at 0 from
   * - 8APSK 2+4+2
     - 16
     - 0
     - 81 (4.0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 12 dB
     - 10 dB
   * - 8APSK 2+4+2
     - 8
     - 0
     - 32 (0.6)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 12 dB
     - 12 dB
   * - 16APSK 4+12
     - 16
     - 1.5 to 2.9%
     - 935 (88)
     - 801 (43)
     - 200 (3.8)
     - 3.2 (0)
     - 24 dB
     - 20 dB
   * - 16APSK 4+12
     - 8
     - 1.6 to 3.0%
     - 961 (80)
     - 807 (43)
     - 194 (2.6)
     - 3.6 (0)
     - 22 dB
     - 20 dB
   * - 32APSK 4+12+16
     - 16
     - 36 to 43%
     - not run
     - 824 (84)
     - 616 (38)
     - 116 (0.4)
     - 26 dB
     - 22 dB
   * - 64APSK 16+16+16+16
     - 16
     - 0
     - not run
     - 747 (94)
     - 412 (29)
     - 15 (0)
     - 22 dB
     - 20 dB

Derotation
----------

``bps_cordic_rotate`` rotates (I, Q) by -ph with the same 17-bit x and y and 18-bit z.

1. x0 = I x 4, y0 = Q x 4, q = ((ph + 2048) >>> 12) mod 4.
2. Quarter turns: (x, y) is turned by -q quarter turns exactly, where one quarter turn clockwise is (x, y) -> (y, -x).
3. z = -r x 4, where r = (ph - 4096 q) mod 2^14, read as two's complement, lies in [-2048, 2047].
4. For i = 0 to 13: if z >= 0, then x = x - (y >>> i), y = y + (x >>> i), z = z - A_i, else x = x + (y >>> i), y = y - (x >>> i), z = z + A_i.
5. Gain: xg = x x 19898 and yg = y x 19898 (19898 = 2^15 / 1.64676, rounded).
6. Output: round xg / 2^17 to the nearest integer with ties away from zero, and saturate to [-2048, 2047]. The same for yg.

Cycles 40 to 46 do two iterations each, cycle 47 the gain and cycle 48 the rounding and saturation.

Symbol delay
------------

``bps_symbol_delay`` carries I, Q, the MODCOD and the valid bit from stage 1 to stage 40, and the ring from stage 9 on (35 bits), loading each stage only when it holds a valid symbol.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - registers
   * - ``clk``
     - ``clk``
     - 888 ps
     - 10 ns
     - datapath, tiles, register file
   * - ``clk_cfg``
     - ``clk_cfg``
     - 4.0 ns
     - 10 ns
     - register port only, asynchronous to ``clk``

Setup uncertainty is 27 ps and hold uncertainty 10 ps on every clock in every mode. Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - purpose
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - mission mode
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - full-scan shift at 100 MHz on both clocks

In ``func`` the scan inputs keep the symbol input's budget, so the paths from them to the scan flops stay timed, and the scan outputs carry no data and are false paths. The setup check of the paths into the tiles' ``scan_in`` is false in ``func``, with its reason in the mode's SDC. The tile's RTL never reads ``scan_in``, every tile's ``scan_en`` is the ``scan_en`` port, which ``func`` holds at 0 and the testbench asserts low in every mission-mode run, and the tile's sign-off equivalence and RTL checks prove each of its registers to take the RTL's next state with ``scan_en`` and ``test_mode`` at 0. So no value on ``scan_in`` reaches a register in mission mode. With each tile at the head of its chain the check could not be met either, because the tile takes its clock about 400 ps ahead of the top's registers. The hold check stays. Both modes limit the slew of every pin to 320 ps, the library's limit, the tiles' inputs included.

Each reset input asserts asynchronously into a two-flop synchronizer of each domain, whose output passes two more flops of that domain before it is used. Both edges of every internal reset are therefore synchronous to its clock, and a reset that falls during a register access cannot make a flop of the other domain metastable. Behind these every flop is reset synchronously or not at all, because no ASAP7 scan flop has an asynchronous reset. Only the first two flops of each synchronizer are asynchronous, and they are left out of the scan chains. Every clock-gate enable is ORed with its domain's synchronous reset, so a reset reaches flops behind closed gates. The tiles receive a registered synchronous reset from the top.

``m_axis_tvalid`` alone drops with its reset input, because AXI4-Stream requires TVALID low while the master is in reset and the synchronous reset reaches the output valid register only at the third edge after the fall. The port is that register ANDed with the second asynchronous flop of the ``rst_n`` synchronizer in ``clk``. A receiver on the same reset is in reset when it drops. ``cfg_ack`` stays a registered output, masked by the port's synchronous reset, since the master of the register port can be on ``rst_cfg_n`` alone and must not see it fall between two edges.

The register port is held in reset while either domain is. Its ``clk`` side is reset by both reset inputs through the synchronizers of ``clk``, and its ``clk_cfg`` side by both through those of ``clk_cfg``. The ``clk_cfg`` side's reset can come many cycles of ``clk`` after the ``clk`` side's, so the ``clk`` side also stays in reset until the ``clk_cfg`` side's reset from the same fall has acted. Two flags of ``clk_cfg`` hold it there, each through a two-flop synchronizer of ``clk`` that is not reset. The first is the released flag of each ``clk_cfg`` reset synchronizer (its second asynchronous flop), which drops at the fall of the reset input itself and rises at the second edge of ``clk_cfg`` after the rise. The second is a pending flag, a register of ``clk_cfg`` that is high after every edge at which that side was in reset or a released flag was low. It is high by the second edge after the fall and falls at the fifth edge after the rise, the first edge after the last one at which the ``clk_cfg`` side was in reset. The minimum length of either reset input is far longer than a setup window, so the pending flag rises before the released flag does, and the two hold the ``clk`` side with no gap. When the ``clk`` side leaves, the ``clk_cfg`` side has therefore cleared its request toggle and its acknowledge synchronizer at an edge after the last rise of either reset input, and the ``clk`` side's acknowledge toggle has been clear since its own reset began. A later fall of either input drops a released flag at once, so the wait holds for every number, order and overlap of resets and at every ratio of the clocks. The ``clk_cfg`` side may take a new request as soon as its own reset has ended, since the ``clk`` side, still in reset, holds its request synchronizer clear and samples the toggle only after it leaves. A level synchronized from the ``clk_cfg`` side's reset alone would not do, since that reset reaches its own domain only some edges of ``clk_cfg`` after the fall, and neither would a handshake whose answer is not tied to one request, since the answer to a request that a later reset cut can be taken for the answer to a new one.

Power management
----------------

Full load is every tile enabled at one symbol per cycle. Every clock gate is transparent while ``scan_en`` or ``test_mode`` is high (the test enable of its ICG cell), so every chain shifts whatever the valid, enable and reset bits hold. Clock gates sit at the root of each tile, on each history row, on each pipeline stage (enabled by that stage's valid) and on each register-file word, and every one of them opens for reset. The tile registers its reset, valid and enable inputs before they reach a gate. Its root gate is enabled by a registered valid symbol that the tile is enabled for, by any valid bit in its pipeline, or by the registered reset, so a tile always drains before it stops. The gated input registers of a tile isolate its offset and weight multipliers. Tiles are numbered by column from west to east, so a profile with 8 tiles leaves the two east columns and their broadcast registers idle.

Floorplan
---------

Data flows west to east along a horizontal spine across the middle of the die. Eight tiles sit above it and eight below, in four columns of two rows on each side. Tile 4c + r lies in column c, counted from the west, and row r, counted from the north (0 upper outer, 1 upper inner, 2 lower inner, 3 lower outer). Tiles above the spine are placed R0 with their pins on their south edge, and tiles below are placed MX with their pins on their north edge, so every tile faces the spine. A profile with eight tiles leaves the two east columns idle.

The tile is square. The side of a core that holds the scan netlist (2,164 um2) at the 58% that the requirements set as the start is 61.08 um. The width is rounded up to a whole site (0.054 um) and the height to a whole row pair (0.54 um), so that both edges end on the same rail. The core of 61.13 x 61.56 um then holds the scan netlist at 57.5%, and a margin of 1.08 um on each side makes the tile 63.29 x 63.72 um. The rounding adds at most (0.054 + 0.54) / 61.08 = 0.97% to the core area, so the start lies up to 0.56 points below 58% and never above it, and the floorplan check in CI holds the placed tile to 58% within 0.6 points. Placement removes 1,143 buffers of synthesis and adds 451 for its repairs (62 at the ports and 389 for timing), 87 um2 more in all, so the placed tile fills 59.8% of its rows and misses that band. The miss is an open item.

The top's sizes follow from the tile's. Positions in x lie on a 0.432 um grid, a common multiple of the 0.054 um site and of the M3 and M5 track pitches, so every tile pin lands on a top track. Positions in y lie on the 0.27 um row.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - column pitch
     - 73.44 um
     - tile width plus 10 um, rounded up to the grid
   * - channel between columns
     - 10.15 um
     - pitch less the tile width, within the 12 um limit
   * - channel between rows
     - 10.26 um
     - 10 um rounded up to whole rows
   * - spine
     - 20.25 um high, from y = 139.86 to 160.11 um
     - 20 um rounded up to whole rows
   * - keep-out
     - 35 x 35 um at the south-east corner
     - placement and routing blockage
   * - shift of the lower outer row
     - 37.15 um west of the other rows
     - keep-out plus 2 um of clearance, rounded up to the grid
   * - die
     - 325.30 x 299.97 um, aspect 1.08
     - four pitches less one channel, the shift and a 2.16 um margin on each side
   * - west strip
     - x from 2.16 to 39.31 um beside the three upper rows
     - opened by the shift

The nearest tile ends 4.53 um west of the keep-out. The west strip holds the input register, the front end, the register file and the register port. The column broadcast registers and the landing registers of the tile minima are moved under their columns after global placement. The global minimum, the unwrap, the derotator and the output registers sit at the east end of the spine, next to the output pins. Standard-cell rows stop 2 um short of each tile, which leaves 6 um of rows in each channel for repeaters.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer and pitch
   * - west, at the spine
     - ``clk``, ``rst_n``, ``s_axis_*`` (35 pins)
     - M4, 0.528 um, ``clk`` in the middle
   * - east, at the spine
     - ``m_axis_*`` (49 pins)
     - M4, 0.384 um
   * - north, above the west strip
     - ``clk_cfg``, ``rst_cfg_n``, ``cfg_*``, scan (117 pins)
     - M5, 0.288 um
   * - tile, spine-facing edge
     - 65 pins
     - M5, 12 tracks apart, ``clk`` in the middle

Clock tree
----------

``clk`` enters on the west edge at the spine. A trunk along the spine feeds the top's flops and the sixteen tile clock pins, which sit at the middle of each tile's pin edge. The tree is balanced against each tile's insertion delay as its Liberty view gives it, so that the top's registers and the tiles' registers see the same mean arrival. ``clk_cfg`` has a small tree in the west strip. Port budgets count from the mean clock arrival at the top's registers, so the registers on port paths are kept within 5% of the period of that mean.

Inside the tile, the clock pin drives exactly one root buffer (``clock_root``), placed at the pin, and the tile's whole tree hangs below it. The top's wire to the pin then has a single load, so it is common to the launch and capture of every path inside the tile, and the reconvergence credit covers it in flat timing. At the top, each tile's clock pin has a buffer of its own beside it, so the column's net over the inner tiles drives buffers only.

Clock nets above the leaves take a rule of their own, and the leaves keep the default rule. At the top the rule is on M6 and M7 and gives twice the minimum spacing at the minimum width. The top's clock nets are routed on M4 to M7, with the default rule on M4 and M5. Held to M6 and M7, they found no horizontal track in a gcell row under a pair of M6 supply straps, and in ``release-1.3`` global routing took 64 minutes over such gcells, took the rule off 225 clock nets and sent the tracker's ring register about 360 um round them (-159.0 ps of setup after its repair). On M4 to M7 it routed in 28 s in ``release-1.3`` with no overflow and no rule taken off, and the routed slew at the register clock pins read at most 24.6 ps at TT. The extraction rules give a wider wire the resistance per micron of a minimum one (11.8 ohm/um on M6, fitted over 1,112 routed clock nets of ``top-landing-4``), while the estimator of the clock-tree and global-route stages divides it by the rule's width. With the triple-width rule of ``top-landing-4`` the tree's long branches therefore read about half their routed resistance before routing: the branch below the register file's active-profile gate reached its registers 30.7 ps later once routed than at global route, and routing took 25.4 ps of hold at FF. In the tile the rule stays at three times the minimum width, because the kit forbids even multiples of it on M4 to M7 (M4.W.3 to M7.W.3), and at three times the minimum spacing on M4 and M5, as the kit's spacing table asks beside such a wire. The tile was signed off with it. The tree builder clusters each leaf to at most 12 registers within 30 um at the top, and a leaf that the later edits leave wider than 35 um or with more than 12 registers is split again, so that the leaves meet the clock-pin slew at SS on the default rule. The register file's leaves are held to 20 um, since global routing detours the leaves in its crowded rows: one of 8 registers within 7 by 13.5 um took 96 um of wire and read 72.2 ps at TT once routed in ``top-landing-7``. The tile's leaves are held to 40 um and 20 registers.

The tracker's clock gates hang from one buffer of their own, the tracker's branch, so that the clock paths at the two ends of each path in the tracker's loop part only below it. Below the root they would carry the slow corner's 5% derates on every stage down to the leaves, about 30 ps on each half of the loop. The branch's gates lie in three places, the table gates north of the branch buffer, the radius and decision gates south of it and the count gate east of it, and each group of gates within 50 um (x plus y) has a buffer of its own below the branch buffer: one buffer driving all of them read 152.8 ps at the radius gates, routed at TT, in ``top-landing-6``.

The register file's control gate is the one place where clock skew is used on purpose. It hangs from the branch buffer's input, one stage ahead of the tracker's gates, so that its shift field (``track_shift``) launches before the radius registers that it feeds through the update's shifts and adder capture. Below the branch the launch came 18 ps after the capture, and that path was the tracker's worst after the clock-tree stage (+15.5 ps at SS in ``top-landing-6``). The paths into the control registers are the register port's writes, with more than 200 ps to spare, and the hold repair of the clock-tree stage covers the paths out of them.

The clock-tree stage delays groups of registers that arrive more than 15 ps (``clk``) or 20 ps (``clk_cfg``) before the mean, with one BUFx4 for each 22 ps of the shortfall. Where a leaf's registers are early as a whole, the chain goes ahead of the leaf's own buffer, which stays at the centre of its registers; other groups get their chain at the centre of their pins. A chain at the first early pin (``top-landing-6``) drove the register file's leaves from one end, and their routed clock-pin slew reached 86.4 ps at TT on leaves estimated at 33 ps.

Power grid
----------

The tile has M1 and M2 rails and M5 straps of 0.12 um on a 5.4 um pitch, which are its supply pins. An M4 and M5 ring sits in the margin. M4 straps over the rows were left out, because they blocked the stacked vias from M2 to M5 beside them. The top's grid is drawn in the floorplan stage (``flow/samos_bps/pdn.tcl``, then ``grid.tcl``), before any cell is placed. It has M1 and M2 rails, M5 straps on a 10.8 um pitch over the register file (the front end's strip and the spine's west end, up to x = 69.7 um) with one more pair just inside the east ends of the strip's rows and on a 3.6 um pitch from x = 73.3 um, M6 straps on a 10.8 um pitch outside the tiles and on a 4.5 um pitch over them, M7 straps of 0.544 um on a 21.6 um pitch, and an M8 and M9 mesh on a 21.6 um pitch over the die, which reaches each tile's M5 pins through a macro grid. Each rail of the mesh is a group of three straps of 2 um, 1 um apart, with the M7 to M8 and M8 to M9 vias on every crossing. The deck allows M8 and M9 wires of at most 2 um, with 1 um between such wires, and a single strap of 1.6 um left 2.8% of drop on VDD and 2.9% on VSS over the spine. The top is fed at bumps on a 43.2 um grid per rail, each a 16 um pad over the three M9 straps of its net. The VDD row over the spine and the VSS rows 21.6 um either side of it, where the top's logic draws its current, have a bump on every group of their rail, on a 21.6 um pitch. Sign-off takes nine points under each pad, three along the middle of each strap (``flow/samos_bps/bumps.py`` prints them). The front end's rows end 2 um short of the tiles, and on the regular pitch the last 10 um of each of their VDD rails had no via to M5, so the cells at those row ends read the top's worst drop in ``top-landing-4`` (2.11% at (36.6, 217.9) um, where the same rows read 0.3% 15 um further west). Six more VDD bumps over the strip moved that figure by 0.02%, so the drop there came from the rails and not from the bumps, and the extra pair of straps was added instead. No row, strap, via or bump enters the keep-out, and the floorplan check in CI holds every layer to that. The static drop is shared as 0.5% in the tile and 2.0% at the top, which add to the 2.5% budget of each rail. Over the workload's load window the top's logic draws up to 8 W/mm2 in 10 um bins of the spine, and with M5 straps on a 10.8 um pitch everywhere sign-off's IR check on the layout of ``release-1.1`` read 2.91% on VDD and 2.83% on VSS there over that window. In OpenROAD's own drop analysis (``analyze_power_grid``, not sign-off's check) on that layout, with sign-off's bump points and power per instance, the grid read 2.90% and 2.83%, and 1.30% on VDD with M1 or M2 taken as ideal, so the rails between the M5 straps carried most of the drop. With the grid drawn again by pdngen on that layout at an M5 pitch of 5.4, 3.6 and 2.7 um everywhere, that analysis read 1.78% and 1.84%, 1.30% and 1.50%, and 1.21% and 1.31% on VDD and VSS. The register file keeps the 10.8 um pitch, since global routing detours its clock leaves through its crowded rows (``top-landing-7``). With the 3.6 um pitch starting at the strip's east edge, the analysis read 1.52% on VDD (now in the strip) and 1.50% on VSS, but in run ``top-grid-1`` a register-file leaf across that edge took four times its wire and failed the routed slew check at 116.6 ps (``runs/top-grid-1.rst``). The 3.6 um pitch now starts past the register file's east end, for the same 1.52% and 1.50% in that analysis. Sign-off's check on the layout of ``release-1.2``, with M6 straps on the 10.8 um pitch over the tiles too, read at most 1.72% and 1.83% at the top's own cells and 2.59% and 2.63% at the tiles. It draws each tile's current at the centre row of the tile's M5 straps, which the M6 straps on the die's pitch passed at 3.2 to 5.4 um, and most of the tiles' drop lay on that length of strap. The M6 straps over each tile therefore come from the tile's macro grid, which replaces the top's straps there: thirteen pairs on a 4.5 um pitch, one of them on the tile's centre row and none within 1 um of the tile's edges, where its signal pins lie, with vias of their own up to the M7 straps. OpenROAD's analysis on the layout of ``release-1.2``, with the grid drawn again, read 2.59% and 2.63% with the old straps (sign-off's own figures), 1.72% and 2.02% with the centred pairs on a 9.0 um pitch, and 1.47% and 1.75% on the 4.5 um pitch. Sign-off's check on the layout of ``release-1.3``, with these pairs, read 1.46% on VDD and 1.75% on VSS, at the nodes of tiles 10 and 3, and at most 1.37% and 1.51% at the top's own cells. Straps of the tile grid on M7 as well read worse, 1.91% and 2.10%, and a wider M6 strap (0.576 um) is an even multiple of the layer's minimum width, which the kit forbids (M6.W.3).

Scan
----

Every flop but the first two of each reset synchronizer is swapped for a muxed scan flop (SDFH) by script after the floorplan, and the chains are stitched by location after global placement. Each tile has one chain of 2,558 flops. Top chain i runs from ``scan_in[i]`` through tile i's chain and then its share of the top's ``clk`` flops (483 in ``release-1.1``) to ``scan_out[i]``, as the RTL wires the tile's scan pins, so the chains match the RTL from placement on. The 87 ``clk_cfg`` flops form their own chain. No chain ends on a synchronizer's first stage, and no chain mixes clocks, so no lockup latch is needed. ``scan_en`` reaches the scan flops through a buffer tree of its own, built in placement, since the flow's timing holds it at 0 and would otherwise leave the port driving every flop. The scan flops have only an inverted output, so each chain inverts at every stage.

Closure
-------

Each fix is made in the stage it belongs to, and the top is routed once. Placement builds the ``scan_en`` tree, repairs slew and load with the scan and test enables live, and repairs setup before legalization. The clock-tree stage gives the tracker's clock gates their common buffer with a buffer below it for each group of gates, moves the register file's control gate one stage ahead of it, delays early registers to the mean, balances the tiles' branch against the mean of the top's registers, splits leaves that the edits have spread, upsizes the drivers of slow register clock pins or buffers the registers below a slow clock gate, repairs setup and hold at both corners, and gives the registers of the radius tracker's loop the SLVT flavour without changing their footprint. Global routing repairs again on its parasitics. No grid is drawn and no clock net is split, edited or rerouted after routing.

Each stage's repair keeps the margin that the stages after it were measured to take. The figures below are the changes of the worst slack from each stage's repair to the extracted routed database before the ECO, in ``top-landing-2`` and ``top-landing-3`` (the RTL of a913b55) and in ``top-landing-6``, ``-7`` and ``-8`` (the RTL of 84bff51, with the spaced clock rule). A minus sign is a loss.

.. list-table::
   :header-rows: 1

   * - stage
     - ``top-landing-2``, ``-3``
     - ``top-landing-6``, ``-7``, ``-8``
     - repair margin
   * - clock tree, setup at SS
     - -11.5 ps (+0.3 to -11.2), -7.7 ps (+0.2 to -7.5)
     - -15.1 ps (+15.5 to +0.4), -22.8 ps (+19.8 to -3.0), -12.9 ps (+16.1 to +3.2)
     - 15 ps
   * - global route, setup at SS
     - +8.4 ps (-19.6 to -11.2), +12.3 ps (-19.8 to -7.5)
     - +0.4 ps (0.0 to +0.4), -3.0 ps (0.0 to -3.0), +3.2 ps (0.0 to +3.2)
     - 0 ps
   * - clock tree, hold at FF
     - -12.5 ps (+10.0 to -2.5), -10.6 ps (+10.0 to -0.6)
     - -13.3 ps (+16.0 to +2.7), -11.8 ps (+16.0 to +4.2), -15.5 ps (+16.0 to +0.5)
     - 16 ps
   * - global route, hold at FF
     - -
     - -2.2 ps (+4.9 to +2.7), -5.4 ps (+9.6 to +4.2), -1.9 ps (+2.4 to +0.5)
     - 16 ps
   * - ECO, setup at SS
     - 8.4 and 11.3 ps when every signal net was routed again
     - 0.1 ps and none when only the changed nets are routed (release 1.0's routed top, ``top-landing-4``); in ``top-landing-8`` the extraction after the ECO equalled its repair's estimate (+5.7 ps)
     - 5 ps
   * - ECO, hold at FF
     - 0.4 ps on release 1.0's routed top
     - 7.6 ps in ``top-landing-4`` (+1.6 to -6.0 ps on a tile's landing register, whose input net the ECO routed anew), which the repair did not see, since it read the fast corner on estimated parasitics; a gain of 0.2 ps in ``top-landing-8`` (+8.4 to +8.6 ps), with each corner's extraction read
     - 8 ps

Each margin is the larger loss of the first runs with about a quarter added, rounded up. Setup is repaired again at global route, so the clock tree's setup margin only keeps that repair small, and the loss that reaches the ECO is the one from global route. The global-route estimate read slower than the routed layout in four of five runs, so that stage repairs setup to zero, and a margin there would only size cells for a loss that routing mostly does not take. ``top-landing-7`` lost 3.0 ps there, on the minimum tree's column compare, which the ECO's margin of 5 ps covers. With 16 ps of hold in hand before routing, the routed top was to keep about 3 ps at FF, so that the ECO normally adds no hold buffer. In ``top-landing-4`` routing took 25.4 ps of hold at FF instead, from +10.6 ps at global route (where the repair had stopped short of its margin) to -14.8 ps. Most of that loss came from the width of the clock rule, which the estimates counted and the extraction did not (Clock tree). On the spaced rule routing took 1.9 to 5.4 ps of hold at FF, so the margins stand, but the global-route stage's hold repair stops short of its 16 ps (+2.4 ps at FF in ``top-landing-8``), and the ECO then adds the hold buffers that the margin was to make unneeded (26 in ``top-landing-8``). The stage repairs hold on the placement estimate of the new nets inside one incremental route, then once more on the global-route estimate, because on the global-route estimate alone every hold buffer is routed globally as soon as it is placed, which takes over two hours at the top. In ``release-1.4`` the stage ended at +10.1 ps at FF, routing took about 22 ps from the worst endpoints (-11.8 ps on 38 endpoints), and the ECO added 45 hold buffers. The tracker's paths are to keep 40 ps of setup at SS after the clock-tree stage, twice the most that routing and a full reroute took from them (20 ps in ``top-landing-3``).

One scripted ECO stage then works on the extracted layout of the routed top and changes only what it must (``flow/samos_bps/eco.tcl``). Setup is repaired by threshold swaps first, since they keep the footprint, then by sizing, which is kept only where the free sites of the row hold the new footprint. Hold is repaired by buffers, which go into free sites away from the clock wires. Every routed instance is locked during legalization, and the stage fails if any instance other than the added ones moved. The signal nets of every cell added or resized, and of every cell that abuts one, are then routed anew (``eco_route.tcl``), with every other wire held as a fixed obstacle and attached again afterwards (``eco_release.tcl``). Clock nets are never rerouted. A round that leaves violations against kept wires frees those nets for the next round. The router keeps its nets clear of special wiring by the spacing rules but not by the corner spacing of M2 and M3 (M2.S.6, M3.S.6), and in ``top-landing-4`` it reported clean routes that left 35 such violations beside kept wires. So each round's result, with every wire attached again, goes through the router's own checker (``eco_check.tcl``), and a kept net in a violation beside a routed net stays a regular routed net in the next round, which the router then holds to every rule and may change. On ``top-landing-4``'s routed top, freeing such nets to be routed anew did not converge, because each freed net broke the rule beside other kept wires (50, then 36 violations in two rounds), and blocking the violations' spots left the router 9 violations that it could not remove. Where the other net is a clock net or the grid, which stay as they are, the spot is blocked for the next round's routing, and so is the spot of a violation that the router itself leaves against a clock wire. The stage allows eight rounds.

The repair reads the extracted parasitics at each corner. Read once, they left the fast corner on estimates, and in ``top-landing-4`` the repair read a landing register's hold 6.7 ps better than its extraction, which is how hold at FF came out at -6.0 ps after an estimate of +8.0 ps. A pass that routed any net is followed by a second pass on its extracted result, because the nets routed beside its cells, or freed by its rounds, change their delays.

Every partial routing of release 1.0's ECO had stopped on a pin without access point (DRT-1231). The cells had not moved and their access points were not stale. The routed top held 49 wire ends on the long M2 bars of the D, SI and SE pins of SDFHx1 flops, and those that lay on a boundary between the router's workers left the pin linked to its net in a worker that held none of its access points. Wires held as fixed obstacles are not linked to pins, so the stopped case cannot arise, and each round routes only the changed nets instead of setting up every routed net in every worker.

Clock nets above the leaves (the trunk, the tiles' branch and every net that drives clock buffers or clock gates) are routed with the wide rule of the clock tree section, and the leaves on the default rule. The stage estimates time the nets above the leaves on M6 and M7 at the rule's resistance and the leaves on M2 and M3 with 1.5 times the resistance and 1.4 times the capacitance of a straight wire, a scaling fitted on release 1.0's routed leaves. After detailed routing, before the ECO, the routed slew at every clock-tree pin is read at TT (``make clock-slew-top``). A leaf over 55 ps, 5 ps inside sign-off's limit, sends the run back to the clock-tree stage, because no clock net is edited after routing.

Verification
------------

The self-checking top-level testbench compares every output with vectors generated by the model into ``tests/cases/``. Its runs and the review findings that each covers are listed in the design review document (Samos-BPS design review).

RTL freeze
----------

The RTL was first frozen at commit 0bc3218. The whole sign-off runs of both levels on the routed databases (``tile-route-1``, ``top-closure-1``) then left setup open on one path, from the outer-row tiles into the column minima. The landing stage of the tile minima (Minimum and unwrap) is the one change of the RTL since, and it raises the latency from 48 to 49 cycles. No module of the tile's hierarchy changed, only the package's latency constant. The RTL was frozen again at commit a913b55. Release 1.0 then missed setup at SS by 3.4 ps on the tracker's decision path, from a learned radius through the ring decision and the 8:1 select of the ring's constants into the phase offset register, and three runs with different clock trees and ECO margins had missed on the tracker by -38.5, -3.4 and -4.2 ps. The restructure of the tracker (Ring decision and radius tracker) is the one change of the RTL since. It touches ``bps_ring_track``, ``bps_angle_scale`` and the wiring between them, and leaves the latency and every mission-mode output of the top unchanged. The phase offsets now go to the scaling stage, which takes them off the angle for every ring, and the tracker hands it the registered ring. The change adds the 240 flops of the table copy and the per-ring differences and their sixteen clock gates, less the 30 flops of the constants and the 14 of the held angle. The RTL was frozen again at commit 84bff51. The reset behaviour at the ports is the one change since: ``m_axis_tvalid`` drops with ``rst_n``, and the register port left each reset through a four-phase handshake. It touches ``bps_reset_sync``, ``bps_cordic_rotate``, ``bps_cfg_port`` and ``samos_bps``, adds four flops to the top, and leaves the tile, the latency and every output outside resets unchanged. The RTL was frozen again at commit 53019cd, the RTL of run ``release-1.2``. The bench's ``reset_bursts`` then showed that handshake performing a write three times after three resets of minimum length at 20:1. Commit 0406cba replaces it with the wait of Clocks, resets and modes. It touches ``bps_cfg_port`` and ``samos_bps`` only, takes the eight flops of the handshake out of the top (four of them in its two synchronizers) and adds seven (the pending flag and three synchronizers of two flops), and leaves the tile, the latency and every output outside resets unchanged. The RTL was frozen again at commit 0406cba, the RTL of runs ``release-1.3`` and ``release-1.4``; the layout of ``release-1.4`` gave SIGNOFF PASS at both levels. A later change of the RTL needs a reason from a report, a review or a failing test.
