23: release 1.3 from a clean checkout, the three levels signed off
==================================================================

``make release`` ran in a fresh clone of commit 0b5d341 with an empty build folder. It built the
base, the 83.2 MHz ECO and the metal revision, ran the project's own checks, and signed the
three levels off under sign-off's release bars, with nothing pending, then wrote the hand-off
views of all three into ``build/handoff``. It took about 109 minutes, most of it in the three
DRC runs.

The rebuilt base and ECO DEFs match ``runs/release-1.3-layouts.sha256``, the netlist matches
release 1.1's digest, and the metal DEF equals that of the ``make record`` build (record 22)
byte for byte (sha256 8ff25416…):

.. code-block:: text

   digest: build/route/keighley_trc.def matches build/route/keighley_trc.def of runs/release-1.3-layouts.sha256 (sha256 06ecd2cc...)
   digest: build/eco/keighley_trc.def matches build/eco/keighley_trc.def of runs/release-1.3-layouts.sha256 (sha256 06ecd2cc...)
   digest: build/synth/keighley_trc.v matches build/synth/keighley_trc.v of runs/release-1.1-netlist.sha256 (sha256 50cbd23b...)
   equivalence-metal-broken: the proof failed on the version-1 netlist, as it must
   metal-table-broken: the table failed on the three broken descriptions, as it must
   power-breakdown-broken: the table without the u_buffer instances fails, as it must
   SIGNOFF PASS keighley_trc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS keighley_trc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS keighley_trc_metal_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The project's own checks all passed, and each of the 24 trials on a broken input failed, as it
must. The equivalence proofs of the routed base and metal netlists gave EQUIVALENT.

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
     - 1,657, 903
   * - ``keighley_trc_eco``
     - +0.899, +20.215
     - +0.333, +0.049
     - 61.11
     - 0.073% (1.31 mV)
     - 1,614, 928
   * - ``keighley_trc_metal_eco``
     - +0.901, +20.215
     - +0.333, +0.050
     - 61.12
     - 0.073% (1.31 mV)
     - 1,667, 983

Every figure equals record 22's. The power breakdown of the base gives the same 59.539 mW and
9.479 mW of tree as record 22.
