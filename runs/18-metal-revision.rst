18: the metal-only revision, version 2
=======================================

Release 1.2 adds ``keighley_trc_metal_eco``: the 83.2 MHz layout of release 1.1 with version 2 of
the interface (``ID.VERSION`` 2 and the ``WRAP`` interrupt) built from spare cells, in metal and
vias alone (plan, section Release 1.2). The two 1.1 revisions are rebuilt unchanged: their DEFs
equal ``runs/release-1.1-layouts.sha256`` (``make layout-digest-check``), which ``make
layout-digest`` wrote from the build of run 17. Both digests are the same, because the 1.1 ECO
rounds repaired nothing and its DEF is the base's.

The change
----------

``eco/metal/connections.tsv`` puts 78 pins on their nets: those of 23 spares in 8 clusters, and
one pin each of seven existing cells (the data input of ``irq``'s flop, three read data terms,
and the scan inputs of the three registers behind the new flops).

.. list-table::
   :header-rows: 1

   * - Kind
     - Used
     - Clusters
   * - ``and2``
     - 6
     - c027, c028, c029, c037, c038, c039
   * - ``nor2``
     - 4
     - c027, c028, c037, c038
   * - ``or2``
     - 3
     - c021, c027, c039
   * - ``mux2``
     - 3
     - c027, c028, c037
   * - ``inv``
     - 2
     - c029, c039
   * - ``nand2``, ``buf``
     - 1, 1
     - c037
   * - flip-flop
     - 3
     - c027, c037, c048 (all on ``clk_cfg`` leaves)

No spare was lacking: the eight clusters around the register bank and the read data path held
every kind that the change needed, and 729 of the 752 spares are left.

The routed netlist of the change is proved equal to the version-2 RTL from a reset (``make
equivalence-metal``, EQUIVALENT in 47 s), and the same proof finds the 83.2 MHz netlist of
version 1 different (``make equivalence-metal-broken``, NOT-EQUIVALENT).

Routing
-------

``make metal-eco`` routes 54 changed nets (23 of them new) in a router session in which every
other net is special wiring. 278 nets with wire over a changed pin were left free, and the router
moved 4 of them, so 58 nets are rerouted and 4,335.5 um of wire is added
(``build/metal_eco/rerouted.txt``). Antennas: the route found 4 nets over the rule and cured them
with 5 metal bridges; no diode or cell was added.

Three trials decided the stage:

1. The first layout failed sign-off's electrical check on two nets. The ``IRQ_ENABLE`` decode, a
   ``nor2_1``, drove a branch of about 200 um to a ``mux2`` select in c038, and the ``ID`` decode,
   a ``nor2_2`` in c037, drove about 400 um to c029 and c039::

      fail slew/func/ss_100C_1v60: 11 pins over; worst _5026_/Y 1.968 ns (at most 1.479), spare_c038_mux2/S 1.968 ns (at most 1.5)
      fail capacitance/func/ss_100C_1v60: 2 pins over; worst spare_c037_nor2/Y 112 fF (at most 86.07), _5026_/Y 68.64 fF (at most 50.36)

   The enable is now selected by the ``mux2`` of c027, beside the decode, and a spare ``buf``
   in c037 drives the ``ID`` decode's long branch. The stage now also reports slew, load and
   slack of every changed net (``eco/metal/timing_check.tcl``) and fails on any miss. Run by
   hand on this first layout, the new check failed as sign-off had: ``func: 13 pins over their
   slew, load or fanout limit``, and the same in shift.
2. The second layout failed sign-off's routing check with two shorts and three spacing faults on
   met3 between changed nets and held ones::

      fail shorts: 2 shorts: u_regs._0001_ to u_regs._0121_ on met3 at 466.767 1464.380 um, _4175_ to net4584 on met3 at 597.867 1441.260 um

   The router's walk along a net's paths returns its wires and vias but not the metal patches
   (``RECT``) that detailed routing adds, so the held nets lacked 13,596 patches and the router
   routed through them. The patches are now listed from the DEF and held too, clock nets are
   never left free, and the stage checks every wire of the spliced layout with the router's own
   rule check, which found exactly these 5 faults in the second layout and finds none now.
3. The third layout passed every check of sign-off but the record, which needs this record's row.

Timing
------

The stage times both modes at ss and ff on extracted parasitics at 12.02 ns with no repair:
setup +1.846 ns at ss, TNS 0, hold +0.266 ns at ss and +0.051 ns at ff, as the 1.1 ECO. The
worst paths through the changed nets are far from these:

.. list-table::
   :header-rows: 1

   * - Through the changed nets
     - func
     - shift
   * - Setup at ss
     - +2.558 ns (``irq``'s input)
     - +28.688 ns
   * - Hold at ss
     - +1.063 ns
     - +1.063 ns
   * - Hold at ff
     - +0.234 ns (the copy of ``WRAPPED``)
     - +0.234 ns

Checks beside sign-off
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Seen to fail on
   * - Start digest (``make metal-eco``)
     - build/eco DEF matches release 1.1
     - the DEF with one cell moved by one site (``make metal-digest-broken``). Its first version
       failed for a shell error, with no digest read; it now fails on the moved cell's digest
       against 8c0a8083...
   * - Mask comparison below ``mcon`` against the 83.2 MHz GDS
     - 25 layers compared, no difference
     - the 83.2 MHz GDS with one cell moved: 14 of 25 layers differ (``make mask-compare-broken``)
   * - Instances, macros and supply wiring against the 83.2 MHz layout
     - 0 of 28,758 instances touched; macros, 244,443 supply shapes and 560 supply pins equal
     - as for the timing ECO (``make eco-check-broken``)
   * - Floorplan and scan check with the table's spares in use
     - passes; 23 spares in use, 3 spare flops on chains with ``scan_en``
     - eight broken tables and netlists (``make used-spares-broken``)
   * - Scan shift through every chain of the new netlist
     - 16 chains, 5,673 flops, no mismatch
     -
   * - Spliced wires against the rules (the router's check)
     - 0 violations
     - the second layout above: 5 violations

The three ``clk_cfg`` chains that took a new flop grew by one each: ``scan_in[7]`` 346 to 347,
``scan_in[9]`` 345 to 346 and ``scan_in[11]`` 346 to 347 flops.

Sign-off
--------

``make record`` on this build gave SIGNOFF PASS on the three levels and wrote the metal level's
rows into ``runs/signoff.csv``; the rows of the two 1.1 levels came out unchanged. The metal
level's goal ``metal_nets_rerouted`` (at least the 54 changed nets) was added afterwards, and its
row written by ``signoff run signoff/keighley_trc_metal_eco.toml --record --only frozen,goals``,
which added that one row (58) and left the others.

.. code-block:: text

   SIGNOFF PASS keighley_trc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS keighley_trc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS keighley_trc_metal_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   metal frozen: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=58

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 ECO
     - Metal ECO
   * - Setup at ss, func and shift (WNS; TNS 0)
     - +1.846, +20.960 ns
     - +1.846, +20.960 ns
   * - Hold at ss, func and shift
     - +0.264, +0.264 ns
     - +0.266, +0.266 ns
   * - Hold at ff, func and shift
     - +0.055, +0.052 ns
     - +0.056, +0.052 ns
   * - Power, workload at 12.02 ns
     - 62.49 mW
     - 62.49 mW
   * - IR drop
     - 0.076% (1.37 mV)
     - 0.076% (1.37 mV)
   * - Wire length
     - 2,822,254 um
     - 2,826,590 um
   * - DRC, LVS time (three sign-offs in turn, other runs on the machine)
     - 1,540 s, 947 s
     - 1,580 s, 924 s

The base in the same run: setup +2.014 ns, hold +0.264 ns at ss and +0.052 ns at ff, 60.86 mW,
0.073% (1.32 mV), DRC 1,531 s and LVS 887 s. An earlier full sign-off of the same metal layout,
before its record row existed, passed every other check (``build/signoff/metal_trial3``, DRC
1,498 s, LVS 888 s).

Mutant draws of version 2, from ``make test-metal``: default 30 of 30 and 20 of 20, draw 2 30 of
30 and 20 of 20, draw 3 30 of 30 and 19 of 20, with the survivor of version 1 (a lost reset of the
halt flag that no port shows, ``doc/verification.rst``).

Open
----

The case of a wrap during a configuration reset is specified and not checked by the bench. The
three trial layouts were not kept.
