keighley-trc runs
=================

Each run that decided something has a record in this folder. Figures are at the slow corner
ss_100C_1v60 with the derates and uncertainty of the constraints, unless the record says
otherwise. Before the clock tree, clocks are ideal.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area
   * - `01 <01-first-synthesis.rst>`_
     - 0c7fbaf
     - synthesis
     - not judged
     - not judged
     - not judged
     -
     -
     - 22,801
     -
   * - `02 <02-first-placement.rst>`_
     - fbdc672
     - detailed placement
     - +2.48
     - 0.00
     - not judged
     - 613 tracks (estimate)
     - not run
     - 27,667 placed
     - core 1,511.1 x 3,813.4 um, 45.5%
   * - `03 <03-first-signoff.rst>`_
     - b50f835
     - sign-off
     - +1.867
     - 0.00
     - +0.325 (ss), +0.103 (ff)
     - 0
     - 0
     - 21,467 synthesized, 27,395 placed
     - core 1,509.7 x 3,813.4 um, 45.8%
   * - `04 <04-clean-signoff.rst>`_
     - bdd966e
     - sign-off from a clean checkout, SIGNOFF PASS
     - +1.867
     - 0.00
     - +0.325 (ss), +0.103 (ff)
     - 0
     - 0
     - 21,467 synthesized, 27,395 placed
     - die 1,529.96 x 3,835.20 um, 45.8%
   * - `05 <05-eco-timing-probe.rst>`_
     - bdd966e
     - slack only, at 12.02 ns, on the database of run 04
     - +1.387
     - 0.00
     - +0.325 (ss), +0.103 (ff)
     -
     -
     -
     -
   * - `06 <06-clock-ports.rst>`_
     - d1a97ab
     - clock tree, two clock port positions
     - +2.382 (west), +2.405 (south)
     - 0.00
     - +0.306 (ss); +0.050 (ff, west), +0.052 (ff, south)
     -
     -
     -
     -
   * - `07 <07-base-closure.rst>`_
     - 22730f8
     - sign-off of the base at 12.5 ns, SIGNOFF PASS
     - +2.269
     - 0.00
     - +0.370 (ss), +0.043 (ff)
     - 0
     - 0
     - 21,467 synthesized, 26,968 placed
     - die 1,529.96 x 3,835.20 um, 45.8%
   * - `08 <08-eco-rounds.rst>`_
     - 22730f8
     - two ECO rounds at 12.02 ns, sign-off of the ECO, SIGNOFF PASS
     - +1.870
     - 0.00
     - +0.370 (ss), +0.060 (ff)
     - 0
     - 0
     - 2 of 26,968 touched (0.007%)
     - die 1,529.96 x 3,835.20 um, 45.8%
   * - `09 <09-release.rst>`_
     - 59d216b
     - release 1.0: make release from a clean checkout, SIGNOFF PASS on both revisions
     - +2.269 (base), +1.870 (ECO)
     - 0.00
     - base +0.370 (ss), +0.043 (ff); ECO +0.370 (ss), +0.060 (ff)
     - 0
     - 0
     - 21,467 synthesized; ECO touched 2 of 26,968
     - die 1,529.96 x 3,835.20 um, 45.8%
   * - `10 <10-clock-trees.rst>`_
     - 86e42a8
     - probes of the stock tree builder, six builds of the project's trees to routing
     - +2.017 (build 6)
     - 0.00
     - +0.261 (ss), +0.053 (ff), build 6
     - 0
     -
     - 527 tree buffers, 509 hold buffers (build 6)
     -
   * - `11 <11-decap-spares-repair.rst>`_
     - 86e42a8
     - decap, spare clusters, repair rounds on extracted parasitics, ECO trial and rounds
     - +1.847 (ECO rounds at 12.02 ns)
     - 0.00
     - +0.263 (ss), +0.052 (ff), router on extracted parasitics
     - 0
     -
     - 16,135 decap, 846 spare cells; ECO trial touched 353 of 28,752
     - 45.7% placed, 46.0% routed
   * - `12 <12-release.rst>`_
     - f226b99
     - make record of release 1.1: base SIGNOFF PASS, ECO open on two tool rows
     - +2.017 (base), +1.849 (ECO)
     - 0.00
     - +0.261 (ss), +0.053 (ff), both revisions
     - 0
     - 0
     - 21,467 synthesized, 28,752 placed; ECO touched 0
     - die 1,529.96 x 3,835.20 um, 46.0%
   * - `13 <13-release-clean.rst>`_
     - f226b99
     - release 1.1: make release from a clean checkout; base SIGNOFF PASS, ECO FAIL on the two
       open tool rows under the release bars
     - +2.017 (base), +1.849 (ECO)
     - 0.00
     - +0.261 (ss), +0.053 (ff), both revisions
     - 0
     - 0
     - 21,467 synthesized, 28,752 placed; ECO touched 0
     - die 1,529.96 x 3,835.20 um, 46.0%
   * - `14 <14-decap-capture-eco-lock.rst>`_
     - 24631b7
     - decap at 1,400 pF, two builds with an early capture band, ECO rounds that lock the base
       and may clear decap; make record: base SIGNOFF PASS, ECO open on the two tool rows
     - +2.014 (base), +1.846 (ECO)
     - 0.00
     - +0.264 (ss), +0.052 (ff), both revisions
     - 0
     - 0
     - 28,758 placed; 29,690 decap; ECO trial touched 353, moved 0
     - die 1,529.96 x 3,835.20 um, 46.0%
   * - `15 <15-release-clean.rst>`_
     - d405853
     - release 1.1: make release from a clean checkout; base SIGNOFF PASS, ECO FAIL on the two
       open tool rows under the release bars
     - +2.014 (base), +1.846 (ECO)
     - 0.00
     - +0.264 (ss), +0.052 (ff), both revisions
     - 0
     - 0
     - 21,467 synthesized, 28,758 placed; ECO touched 0
     - die 1,529.96 x 3,835.20 um, 46.0%
   * - `16 <16-eco-frozen-start.rst>`_
     - 9444084
     - ECO frozen check on a start database written by OpenROAD; ECO SIGNOFF PASS
     - +1.846 (ECO)
     - 0.00
     - +0.264 (ss), +0.052 (ff)
     - 0
     - 0
     - 28,758 placed; ECO touched 0
     - die 1,529.96 x 3,835.20 um, 46.0%
   * - `17 <17-release-clean.rst>`_
     - 9444084
     - release 1.1: make release from a clean checkout; SIGNOFF PASS on both revisions under
       the release bars
     - +2.014 (base), +1.846 (ECO)
     - 0.00
     - +0.264 (ss), +0.052 (ff), both revisions
     - 0
     - 0
     - 21,467 synthesized, 28,758 placed; ECO touched 0
     - die 1,529.96 x 3,835.20 um, 46.0%
   * - `18 <18-metal-revision.rst>`_
     - ebc8ae0
     - release 1.2 build: the metal revision from 23 spares, make record on the three levels;
       SIGNOFF PASS on the metal revision before its record row, on the base in the record
     - +1.846 (metal ECO)
     - 0.00
     - +0.266 (ss), +0.052 (ff)
     - 0
     - 0
     - 21,443 synthesized (version 2), 28,758 placed; 0 cells added, removed, resized or moved,
       58 nets rerouted
     - die 1,529.96 x 3,835.20 um, 46.0%
   * - `19 <19-release-clean.rst>`_
     - fcb6bfd
     - release 1.2: make release from a clean checkout; SIGNOFF PASS on the three levels under
       the release bars
     - +2.014 (base), +1.846 (ECO, metal ECO)
     - 0.00
     - +0.264 (ss), +0.052 (ff), base and ECO; +0.266, +0.052 metal ECO
     - 0
     - 0
     - 21,467 and 21,443 (version 2) synthesized, 28,758 placed; metal ECO 0 cells changed, 58
       nets rerouted
     - die 1,529.96 x 3,835.20 um, 46.0%
   * - `20 <20-power-breakdown.rst>`_
     - e2f39e9
     - power of release 1.2's base summed by class from sign-off's instance table, and of release
       1.3's beside it
     - not judged
     - not judged
     - not judged
     -
     -
     - as runs 19 and 22
     -
   * - `21 <21-clock-trees-1.3.rst>`_
     - 3a00e26 to 77b92d9
     - nineteen builds of the release 1.3 trees and the power recovery, seventeen of them
       routed; sign-off's power check on most
     - not judged
     - not judged
     - not judged
     - 0
     - 0
     - 773 to 797 tree cells, 391 to 765 hold buffers
     - as run 19
   * - `22 <22-release-1.3-build.rst>`_
     - 03fb8e5
     - release 1.3 build: make record on the three levels; SIGNOFF PASS on each
     - +1.290 (base), +0.899 (ECO), +0.901 (metal ECO)
     - 0.00
     - +0.333 (ss); +0.049 (ff) base and ECO, +0.050 metal ECO
     - 0
     - 0
     - 21,467 and 21,443 (version 2) synthesized, 28,707 placed; ECO 0 touched; metal ECO 0 cells
       changed, 62 nets rerouted
     - die 1,529.96 x 3,835.20 um, 45.8%
   * - `23 <23-release-1.3-clean.rst>`_
     - 0b5d341
     - release 1.3: make release from a clean checkout; SIGNOFF PASS on the three levels under
       the release bars
     - +1.290 (base), +0.899 (ECO), +0.901 (metal ECO)
     - 0.00
     - +0.333 (ss); +0.049 (ff) base and ECO, +0.050 metal ECO
     - 0
     - 0
     - as run 22
     - die 1,529.96 x 3,835.20 um, 45.8%
   * - `24 <24-grade-100mhz-closure.rst>`_
     - 3944482 to 77103b0
     - 100 MHz speed grade: trial at placement and ten builds of its trees, eight of them
       routed; sign-off on builds 1 and 8, its power check on builds 7 to 10
     - +0.706 at placement (ideal clocks); routed +0.079 to +0.343
     - 0.00
     - +0.261 to +0.337 (ss), +0.050 to +0.053 (ff), flow
     - 0 on the eight routed builds
     - 0 (build 1)
     - 21,485 synthesized, 26,442 placed; 376 to 538 hold buffers
     - die 1,529.96 x 3,835.20 um, 45.5% placed
   * - `25 <25-release-1.4-build.rst>`_
     - 77103b0 (three levels), 2b777d0 (grade)
     - release 1.4 build: make record on the four levels; SIGNOFF PASS on each, the grade after
       its trees were set back to build 7 of record 24
     - +1.290 (base), +0.899 (ECO), +0.901 (metal ECO), +0.081 (grade)
     - 0.00
     - +0.333, +0.290 (ss); +0.049 base and ECO, +0.050 metal ECO, +0.052 grade (ff)
     - 0
     - 0
     - as run 22; grade 21,477 synthesized, 29,476 placed
     - die 1,529.96 x 3,835.20 um; grade 45.96%
   * - `26 <26-release-1.4-clean.rst>`_
     - 6213aca
     - release 1.4: make release from a clean checkout; SIGNOFF PASS on the four levels under
       the release bars
     - +1.290 (base), +0.899 (ECO), +0.901 (metal ECO), +0.081 (grade)
     - 0.00
     - +0.333, +0.290 (ss); +0.049 base and ECO, +0.050 metal ECO, +0.052 grade (ff)
     - 0
     - 0
     - as run 25
     - die 1,529.96 x 3,835.20 um; grade 45.96%
   * - `27 <27-compact-trial-closure.rst>`_
     - 4682fac (trial, outlines), 1fc2eae (closure)
     - compact derivative: trial at 3.9 mm2 (1,473 edges of overflow), thirteen outlines, six
       closure builds; frozen at 3.841 mm2
     - +0.562 (kept build)
     - 0.00
     - +0.246 (ss), +0.053 (ff)
     - 939 (trial), 0 (kept)
     - 0
     - 21,467 synthesized (the base's), 28,703 placed
     - die 1,961.44 x 1,958.40 um; 69.3%
   * - `28 <28-compact-record.rst>`_
     - 1fc2eae, 1095150
     - compact derivative's sign-off with --record: SIGNOFF OPEN, power 60.864 mW pending;
       project checks, digests and CI (675 s)
     - +0.562
     - 0.00
     - +0.246 (ss), +0.053 (ff)
     - 0
     - 0
     - as run 27
     - as run 27
   * - `29 <29-release-1.5-record.rst>`_
     - 1095150
     - release 1.5 build: make record on the five levels; SIGNOFF PASS on the four released
       levels, SIGNOFF OPEN on the derivative (power pending)
     - +1.290 (base), +0.899 (ECO), +0.901 (metal ECO), +0.081 (grade), +0.562 (derivative)
     - 0.00
     - as runs 25 and 28
     - 0
     - 0
     - as runs 25 and 28
     - as runs 25 and 28
   * - `30 <30-release-1.5-mend.rst>`_
     - 1e89fa8 to 4b9e642
     - the packer's mend laid out on the five levels: four builds, the metal description
       resolved again, bank leaves at 200 um; sign-off with --record: SIGNOFF PASS on the
       base, ECO, metal ECO and grade, SIGNOFF OPEN on the derivative (power pending)
     - +0.352 (base), +0.184 (ECO), +0.183 (metal ECO), +0.023 (grade), +0.602 (derivative)
     - 0.00
     - +0.273 (ss), +0.048 to +0.062 (ff), base to metal ECO
     - 0
     - 0
     - 21,480 synthesized, 28,452 placed (base)
     - as runs 26 and 28
   * - `31 <31-release-1.5-power.rst>`_
     - 7a1fc07
     - the base's trees with larger leaves, wider branches, trunks of 4 and a balance buffer
       added after routing: seven builds, then the base, ECO and metal ECO laid out again and
       signed off with --record (SIGNOFF PASS); 59.47 mW, trees 8.88 mW
     - +0.786 (base), +0.306 (ECO), +0.306 (metal ECO)
     - 0.00
     - +0.257 to +0.258 (ss), +0.049 (ff), base to metal ECO
     - 0
     - 0
     - 21,480 synthesized, 28,376 placed (base)
     - as runs 26 and 28
