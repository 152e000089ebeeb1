26: release 1.4 from a clean checkout, the four levels signed off
================================================================

``make release`` ran in a fresh clone of commit 6213aca (the commit of record 25, with
``runs/signoff.csv``) with an empty build folder, with the machine's environment and nothing
else. It built the base, the 83.2 MHz ECO and the metal revision, ran the project's own checks,
signed the three levels off under sign-off's release bars and wrote their hand-off views; then it
built the 100 MHz grade ``keighley_trc_100mhz`` in ``build/100mhz``, ran the grade's checks,
signed it off under the release bars (``signoff/pending`` holds no row, so the bars applied),
broke its power down by class and wrote its hand-off views into ``build/handoff/100mhz``. It
took 181 minutes (03:42 to 06:43 UTC), most of it in the four DRC runs.

.. code-block:: text

   SIGNOFF PASS keighley_trc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS keighley_trc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS keighley_trc_metal_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS keighley_trc_100mhz: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Each report gives ``"release": true`` and an empty list of checks not run.

Digests and the released levels
-------------------------------

.. code-block:: text

   digest: build/synth/keighley_trc.v matches build/synth/keighley_trc.v of runs/release-1.1-netlist.sha256 (sha256 50cbd23b...)
   digest: build/metal_eco/keighley_trc.def matches build/metal_eco/keighley_trc.def of runs/release-1.3-metal.sha256 (sha256 8ff25416...)
   digest: build/metal_eco/synth/keighley_trc.v matches build/metal_eco/synth/keighley_trc.v of runs/release-1.3-metal.sha256 (sha256 f1bac60f...)
   layout-digest-broken: the check failed on the layout with a moved cell, as it must
   netlist-digest-broken: the check failed on the changed netlist, as it must
   metal-release-digest-broken: the check failed on the metal layout with a moved cell, as it must
   metal-release-digest-broken: the check failed on the changed version-2 netlist, as it must

The base and 83.2 MHz DEFs match ``runs/release-1.3-layouts.sha256`` (06ecd2cc…). The grade's
routed DEF equals that of record 25's build byte for byte (sha256 b250abf0…), and so does its
synthesized netlist (a93acace…). All 28 trials of the project's checks on a broken input failed,
as they must, among them the grade's comparison with the base on a moved pin and the power
breakdown on a table without the ``u_buffer`` instances. The proofs of the routed base netlist,
the routed metal netlist (against the version-2 RTL) and the grade's routed netlist gave
EQUIVALENT, and the metal proof on the version-1 netlist failed, as it must. The shift
simulation passed on every chain of the four netlists.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at ss, func and shift (ns)
     - Hold at ss, at ff (ns)
     - Power (mW)
     - IR drop
     - DRC, LVS (s)
   * - ``keighley_trc``
     - +1.290, +20.215
     - +0.333, +0.049
     - 59.54
     - 0.070% (1.27 mV)
     - 1,800, 1,090
   * - ``keighley_trc_eco``
     - +0.899, +20.215
     - +0.333, +0.049
     - 61.11
     - 0.073% (1.31 mV)
     - 1,917, 1,088
   * - ``keighley_trc_metal_eco``
     - +0.901, +20.215
     - +0.333, +0.050
     - 61.12
     - 0.073% (1.31 mV)
     - 2,079, 1,211
   * - ``keighley_trc_100mhz``
     - +0.081, +20.294
     - +0.290, +0.052
     - 76.39
     - 0.0925% (1.665 mV)
     - 1,942, 1,190

Every figure of the three released levels equals records 22, 23 and 25, and every figure of the
grade equals record 25; only the DRC and LVS times differ. The grade's hold at tt is +0.122 ns,
its setup at tt and ff +1.918 and +2.373 ns, its clock pin slew 131.97 ps at tt (sign-off) and
0.210 ns at ss (the clock report).

The grade's clocks
------------------

From the clock report of this build (``make clock-report`` in the grade's workspace):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` mean, skew outside the band (ns)
     - Capture band against the mean (ns)
     - ``clk_cfg`` mean, skew (ns)
     - Trees' means apart (ns)
   * - ss_100C_1v60
     - 2.805, 0.701
     - -0.194
     - 2.845, 0.736
     - 0.040
   * - tt_025C_1v80
     - 1.546, 0.402
     - -0.112
     - 1.540, 0.460
     - 0.006
   * - ff_n40C_1v95
     - 1.008, 0.251
     - -0.072
     - 1.011, 0.307
     - 0.003

Power by class at the workload at 10 ns (``make grade-power-breakdown``): SRAMs 32.011 mW,
clock tree 12.837 mW, clock gates 0.328 mW, data logic 24.370 mW, repair buffers 6.418 mW, hold
buffers 0.039 mW, spares 0.383 mW; 76.386 mW in all, equal to sign-off's ``power_mw``.

CI on the same commit: ``.ci/run`` on a clean clone with an empty HOME passed in 679 s on this
machine, and the continuous-integration run of 6213aca passed in 676 s. It runs ``make test``,
the flow through placement with its checks, and ``signoff run --early`` on the grade's
synthesized netlist.
