19: release 1.2 from a clean checkout, the three levels signed off
==================================================================

``make release`` ran in a fresh clone of commit fcb6bfd, next to the locked limits, with an
empty build folder. It built the base and the 83.2 MHz ECO as release 1.1 builds them, the metal
revision on the ECO's layout, ran the project's own checks, and signed the three levels off under
sign-off's release bars, with nothing pending, then wrote the hand-off views of all three. It took
103 minutes (6,191 s), 78 of them in the three sign-offs.

The rebuilt base and ECO DEFs match the digests of release 1.1, and the metal DEF equals that of
the ``make record`` build (record 18) byte for byte:

.. code-block:: text

   build/route/keighley_trc.def: OK
   build/eco/keighley_trc.def: OK
   metal-eco: build/eco/keighley_trc.def matches release 1.1 (sha256 8c0a80834fcbedb8137506ac7dc12e85882c7c6305cb02934fee85938c228730)
   splice_routes: 58 nets rerouted (4 moved aside), 4335.5 um of wire added, 0 via definitions added, written to build/metal_eco/stage/spliced.def
   metal database: 0 routing violations in build/metal_eco/keighley_trc.def
   metal timing: every changed net within its limits and margins in both modes at both corners
   spare_table: 23 of 752 spares in use, in 8 clusters, written to build/metal_eco/spares.txt

The project's checks of the metal revision in that run, beside those of release 1.1 (record 17),
which all passed again:

.. code-block:: text

   mask_compare: PASS, 25 layers below mcon are the same in both files
   eco_changes: PASS, 0 of 28758 base instances touched (0.000%), limit 0%
   eco_frozen: PASS, macros, supply wiring and supply pins equal the base
   check: build/metal_eco/keighley_trc.def holds to the floorplan and scan targets
   scan_chains: 16 chains hold 5673 flops, the longest 360
   scan_shift: PASS                                                     (metal netlist)
   equivalence-metal: EQUIVALENT, 42 s; equivalence-metal-broken: NOT-EQUIVALENT on version 1, as it must
   metal-digest-broken: the start check failed on the layout with a moved cell, as it must
   mask-compare-broken: the comparison failed on the GDS with a moved cell, as it must
   used-spares-broken: eight cases failed with exit 1, as they must

Sign-off under the release bars:

.. code-block:: text

   SIGNOFF PASS keighley_trc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS keighley_trc_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS keighley_trc_metal_eco: 31 passed; not applicable: rebuilt, levels, faults
   metal frozen: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=58

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Metal ECO
   * - Setup at ss, func and shift (TNS 0)
     - +2.014, +20.960 ns
     - +1.846, +20.960 ns
     - +1.846, +20.960 ns
   * - Hold at ss, func and shift
     - +0.264, +0.264 ns
     - +0.264, +0.264 ns
     - +0.266, +0.266 ns
   * - Hold at ff, func and shift
     - +0.055, +0.052 ns
     - +0.055, +0.052 ns
     - +0.056, +0.052 ns
   * - Power
     - 60.86 mW
     - 62.49 mW
     - 62.49 mW
   * - IR drop
     - 0.073% (1.32 mV)
     - 0.076% (1.37 mV)
     - 0.076% (1.37 mV)
   * - DRC, LVS time
     - 1,562 s, 910 s
     - 1,513 s, 862 s
     - 1,584 s, 926 s

Every DRC and LVS time is within 1.5 times release 1.0's (1,951 s and 1,162 s). ``make handoff``
wrote 30 files for each level into ``build/handoff/base``, ``eco`` and ``metal_eco``.
