25: release 1.4 build, make record on the four levels
=====================================================

Release 1.4 adds the 100 MHz speed grade ``keighley_trc_100mhz`` beside the three levels of
release 1.3 (*keighley-trc plan*, section Release 1.4). ``make record`` ran on the build of
commit 77103b0: the base, the 83.2 MHz ECO and the metal ECO each gave SIGNOFF PASS, and their
rows of ``runs/signoff.csv`` came out equal to release 1.3's. The grade of that build (record
24, build 8) failed only its power goal (78.674 mW, at most 78.0 mW), which stopped the grade
alone. After the trees were changed back to build 7's (commit 2b777d0), ``make grade`` wrote a
routed DEF equal to build 7's byte for byte (sha256 b250abf0…), and ``make grade-record`` gave
SIGNOFF PASS and wrote the grade's rows; ``make grade-checks`` and ``make grade-power-breakdown``
passed on the same build. ``make release`` from a clean checkout has not been run yet. The
grade's routed picture is ``25-grade-routed.png``.

The released levels
-------------------

The synthesized netlist equals release 1.1's (sha256 50cbd23b…), the base and 83.2 MHz DEFs
release 1.3's (06ecd2cc…), and the metal revision's DEF and the synthesized version-2 netlist
the new ``runs/release-1.3-metal.sha256`` (8ff25416… and f1bac60f…), written by ``make
metal-release-digest`` from the build of release 1.3's commit 0b5d341. ``make
netlist-digest-check layout-digest-check metal-release-digest-check`` passed on this build and
on the build after each shared change (the setup uncertainty variable, the grade's settings
hook, the empty metal description, and the balance rule that only the grade sets). ``make
metal-release-digest-broken`` fails on the metal DEF with one cell moved by a site and on the
version-2 netlist with one ``nand2_1`` made ``nand2_2``. Sign-off's figures of the three levels
equal release 1.3's (record 22): setup +1.290, +0.899 and +0.901 ns; power 59.539, 61.112 and
61.119 mW. DRC and LVS took 1,781 and 1,013 s (base), 1,740 and 1,045 s (ECO), and 1,673 and
990 s (metal ECO).

The grade's sign-off
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ``keighley_trc_100mhz``
   * - Setup at ss_100C_1v60 with OCV, ``func`` at 10 and 20 ns; ``shift``
     - slack at least 0, TNS 0
     - +0.081 ns; +20.294 ns; TNS 0
   * - Setup at tt, ff (``func``)
     - slack at least 0
     - +1.918, +2.373 ns
   * - Hold at ss, tt, ff, both modes
     - slack at least 0
     - +0.290, +0.122, +0.052 ns in each mode
   * - Power at the workload at 10 ns (``power_mw``)
     - at most 78.0 mW
     - 76.386 mW
   * - Static IR drop, macros at 3.125 mW
     - at most 3%
     - 0.0925% (1.665 mV)
   * - Die area; pins, macros, supply wiring
     - the 80 MHz block's
     - 5,867,703 um2; equal (``make grade-compare``)
   * - Records per cycle; halt latency
     - 1.0; 4 cycles, 3 through ``xtrig_in``
     - 1.0; 3 to 4 cycles (the bench's least and most)
   * - Clock pin slew at tt (sign-off); largest at ss (clock report)
     - 150 ps; the project's rule
     - 131.97 ps; 0.210 ns
   * - Cells
     - 46,000
     - 21,477 synthesized (sign-off's count), 29,476 placed, cell area 311,868 um2,
       utilization 45.96%
   * - DRC, LVS
     - clean
     - clean, 2,139 s and 1,192 s

The critical paths are the comparators' window compare from the trigger copy
(``u_capture.obs_trigger_q[104]`` to ``g_comparator[10].u_comparator.hit_q``, +0.081 ns at
sign-off) and the SRAM read address (record 24). The trees at ss: ``clk_core`` mean 2.805 ns,
skew 0.701 ns outside the capture band, band -0.194 ns against the mean; ``clk_cfg`` mean
2.845 ns, skew 0.736 ns; the trees' means within 0.040 ns at every corner; 475 hold buffers and
960 tree cells. The insertion delays at tt and ff are in *keighley-trc integration*, section The
100 MHz speed grade.

Power by class (mW, ``make grade-power-breakdown`` against the base of the same run, which
``make power-breakdown`` gives at 80 MHz):

.. list-table::
   :header-rows: 1

   * - Class
     - Base at 80 MHz
     - Grade at 100 MHz
   * - SRAMs
     - 25.637
     - 32.011
   * - Clock tree (``clk_core``, ``clk_cfg``)
     - 9.479 (8.599, 0.879)
     - 12.837 (11.465, 1.372)
   * - Clock gates
     - 0.125
     - 0.328
   * - Data logic
     - 19.640
     - 24.370
   * - Repair buffers
     - 4.329
     - 6.418
   * - Hold buffers
     - 0.025 (481)
     - 0.039 (475)
   * - Spares
     - 0.305
     - 0.383
   * - Total
     - 59.539
     - 76.386

Scaled by 1.25 for the clock, the base would draw 74.42 mW; the grade draws 1.96 mW more,
of which 0.99 mW in the trees (more gated leaves and gate copies on ``clk_cfg``), 1.01 mW in
repair buffers and 0.17 mW in the gates, while data logic is 0.18 mW under the scaled figure.
Power recovery at the grade's 0.25 ns floor downsized 3,116 of 4,463 data cells.

Checks beside sign-off
----------------------

On the grade (``make grade-checks``): the floorplan, pin and scan check on the placed and the
routed grade passed; ``make grade-compare`` passed (outline, 319 pins with 877 shapes, 8
macros, the supply wiring) and failed on the grade with ``clk_cfg`` moved by one track; the
clock report passed at every corner; the scan shift simulation passed through all 16 chains;
the routed netlist is EQUIVALENT to the RTL from a reset. ``make grade-early``, which CI runs,
gave SIGNOFF PARTIAL with its checks passed on the grade's synthesized netlist in 23 s, and
``.ci/run`` with an empty HOME on a clean clone of 2b777d0 passed in 648 s.

Mutants and coverage ran on the grade's RTL, which is the frozen RTL with no patch: the
grade's sign-off passed its mutant and coverage checks, and ``make test`` runs the draws of
both versions as in release 1.3.
