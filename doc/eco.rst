ECO onto the updated ASAP7 kit
==============================

The closed layout of ``fde`` is carried onto the updated ASAP7 kit by an ECO on its routed
database. The ECO replaces any cell that the kit removes, repairs timing and electrical limits
on wires extracted with the updated rules, and routes again only the nets it touched. SRAMs,
register files, pins, the keep-out and the power grid stay where they are.

The kit update
--------------

The update removes cells and raises wire capacitance. Synthesis and layout have kept the
removed cells out since the first netlist (``KIT_BANNED_CELLS`` in the ``Makefile``), so the
closed layout holds none of them and the update reaches it mainly through the wires.

=================================================  ================================================
change                                             cells or layers
=================================================  ================================================
inverters below unit drive removed                 ``INVxp33``, ``INVxp67``
AOI and OAI cells with a three-input leg removed   ``AOI31`` to ``AOI333``, ``OAI31`` to ``OAI333``
every SLVT sequential cell removed                 ``DFF*``, ``SDF*``, ``ICG*``, ``DHL*``, ``DLL*``
                                                   of the SLVT library
ground and coupling capacitance 8% higher          M1 to M7, in the layer RC and in the
                                                   extraction rules alike
=================================================  ================================================

The updated views are made at build time from the installed platform by
``scripts/kit_update.py`` (``make kit``) and are never committed.

==================================  ===========================================================
file under ``build/kit``            content
==================================  ===========================================================
``lib/``                            every Liberty file of the platform without the removed cells
``lef/``                            the cell LEFs without the removed macros, and the technology
                                    LEF as it is
``setRC.tcl``                       layer and wire RC with M1 to M7 capacitance scaled
``rcx_patterns.rules``              extraction rules with M1 to M7 capacitance scaled
``banned_cells.txt``                the removed cells
``removed_functions.tsv``           inputs, output and Liberty function of each removed gate
==================================  ===========================================================

The updated Liberty no longer describes the removed gates, so the ECO reads their functions
from ``removed_functions.tsv`` to check what it puts in their place.

The ECO stage
-------------

``make eco`` runs ``eco/eco.tcl`` in the router on the closed database and streams the GDS
with ``flow/stream.py``, as the flow does. The stage is run again only when the content of
its scripts, the settings, the constraints, the updated kit, the bump feed points, the power
map or the closed database changes, and its digest is kept in ``ECO_DIR/6_final.sha``.

=====================  ===========================  ============================================
variable               default                      meaning
=====================  ===========================  ============================================
``ECO_START_DIR``      ``LAYOUT_DIR``               folder of the closed database
                                                    (``6_final.odb``, ``fde.def``)
``ECO_DIR``            ``build/eco``                results, logs and reports of the ECO
``ECO_KIT``            ``build/kit``                the updated kit
``ECO_TEST_DIR``       ``ECO_DIR/replace_test``     results of the replacement test
=====================  ===========================  ============================================

The script works in this order:

#. It reads the updated Liberty at the slow and the fast corner in place of the kit's cell
   libraries (the macros keep their views), the closed database and the functional
   constraints with ``scan_en`` left free, as the flow does. Wire estimates for new nets come
   from the updated ``setRC.tcl`` and rules.
#. The removed cells and the flow's own exclusions are set ``dont_use``. Fill is removed, and
   every instance of a removed cell is replaced as the next section describes.
#. The layout is extracted with the updated rules and the SPEF is read at each corner.
#. ``repair_design`` and ``repair_timing`` mend slew, capacitance, setup and hold with no
   margin, inside an incremental global route.
#. Every standard cell that kept its master is locked for ``detailed_placement``, so that
   only new and resized cells move.
#. The wires of every net whose pins, cells or cell places changed are removed, and the
   incremental global route and ``detailed_route`` connect them again.
#. Fill is placed, supplies are connected, and ``6_final.odb``, ``fde.def``, ``fde.v``,
   ``6_final.spef`` and ``fde.gds`` are written to ``ECO_DIR``.

Timing, limit misses, cell mix and the drop estimate are reported once before repair and
once at the end. ``reports/eco_summary.txt`` collects them, with the count of cells added,
removed, resized and moved and of nets routed again.

``make eco-timing`` times the ECO's layout on the updated kit with the same script and
settings that ``make kit-timing`` uses for the closed layout.

Replacement of removed cells
----------------------------

A removed cell is replaced by a single allowed cell wherever the kit has one of the same
function, and otherwise by two cells.

=================================  ==========================================  ======================
removed cell                       replacement                                 example
=================================  ==========================================  ======================
SLVT sequential cell               the same cell in LVT (RVT where LVT is      ``SDFHx1_SL`` to
                                   not allowed), in place                      ``SDFHx1_L``
inverter below unit drive          smallest allowed cell of the same pins      ``INVxp33_R`` to
                                   and function, same threshold first          ``INVx1_R``
AOI or OAI, three-input leg        AO or OA cell of the same legs and an       ``AOI31xp33`` to
                                   ``INVx1``                                   ``AO31x2``, ``INVx1``
the same, no AO or OA of its legs  ``AND3`` (``OR3``) on the three-input       ``OAI321xp33`` to
                                   leg, feeding one more single input of       ``OR3x1``,
                                   an allowed AOI, OAI, NOR or NAND            ``OAI211xp5``
=================================  ==========================================  ======================

A replacement keeps the threshold of the cell it replaces, except for registers, latches and
clock gates, which are LVT in the whole layout. Each two-cell replacement is checked against
the Liberty function of the removed cell over every input combination before it is made,
and the ECO stops if no checked replacement exists. The two cells are placed where the
removed one stood, and legalization moves them apart.

``make eco-replace-test`` checks the replacement on a copy of the closed database, since the
database itself holds no removed cell. It plants eleven removed cells of every kind (six
swaps on existing cells, five new gates on existing nets) and passes only if the search
finds all eleven, every one is replaced as the table above gives, two wrong replacements are
refused by the function check, and legalization moves no cell that kept its master. With a
wrong function in ``removed_functions.tsv`` for ``AOI31xp33_R`` the test fails, as it must
(``no allowed replacement for AOI31xp33_ASAP7_75t_R``).

Sign-off configuration
----------------------

``signoff/fde_eco.toml`` judges the ECO's layout. It includes the locked limits and the bump
feed points that ``make`` writes. It cannot include ``signoff/fde.toml``, because included
files cannot override one another and that file names the closed layout, so it repeats the
macro models, modes, crossings and listed cases of ``signoff/fde.toml``, which must be kept
alike. It names the ECO's netlist and layout, and gives sign-off the updated kit:

* an entry for each of SS, TT and FF with the updated Liberty (``lib``) and the updated
  extraction rules (``rcx``),
* the updated technology and cell LEFs under ``[platform]``. Sign-off adds the macros' LEFs
  itself, and naming them there too makes it read each twice.

Under ``[frozen]``, the closed layout (``build/fde/fde.def``) is the start, and logic, pins,
pin order and outline must be kept. A two-cell replacement changes logic, so ``logic`` holds
only while the closed layout has no removed cell.

The ECO's own goal is a formula of the frozen check's figures:

``eco_touched_pct = 100 * (cells_added + cells_removed + cells_resized + cells_moved) /
(placed_cells - cells_added + cells_removed)``, at most 8.

The denominator is the closed layout's standard-cell count. No figure of sign-off counts
instances of given cells, so the second goal, no removed cell in the layout, cannot be
written as a ``[[goal]]``. The updated LEFs hold it instead: sign-off cannot read a layout
that uses a cell they lack, so every check that reads the layout fails. On the planted copy
of the replacement test, ``--only routing`` failed with ``unknown library cell referenced
(INVxp33_ASAP7_75t_R)``. The ECO itself stops if a removed cell is left after replacement.

Change record
-------------

Release 1.0 (E13)
~~~~~~~~~~~~~~~~~

The ECO of release 1.0 is run E13, ``make eco THREADS=6`` with the scripts of commit
806c4c0 on the closed layout R13 (the layout flow at commit be56a01, signed off by its own
whole run). It took about one minute and 3.5 GB.

======  =====================================================================================
run     what
======  =====================================================================================
S13     whole sign-off of R13 on the installed kit, ``signoff run signoff/fde.toml -j 4
        --record`` at commit 7174a1a: SIGNOFF PASS
K13     ``make kit-timing``: R13 timed on the updated kit by the project's script
E13     ``make eco THREADS=6`` on R13
KE13    ``make eco-timing`` on E13
O13     ``make own-checks-eco``: scan shift, reset X check, cell report and floorplan check on
        the routed netlist of E13
SE13    whole sign-off of E13 on the updated kit, ``signoff run signoff/fde_eco.toml -j 4
        --record`` at commit dcb5d89: SIGNOFF PASS
======  =====================================================================================

R13 held no removed cell and already met timing on the updated kit by the project's script
(K13), so the ECO replaced nothing and had no failing endpoint to repair. Hold repair added
87 buffers and resized 7 cells at endpoints that met hold by only a few picoseconds under
the updated capacitance. No cell was removed or moved, and the router connected the 183
touched nets with no violation.

==================================================  ===========================  ======================  =========
figure                                              closed, installed kit (R13)  ECO, updated kit (E13)  runs
==================================================  ===========================  ======================  =========
setup slack at SS, sign-off                         +15.7 ps                     +12.0 ps                S13, SE13
hold slack at SS, sign-off                          +22.4 ps                     +22.1 ps                S13, SE13
setup slack at FF, sign-off                         +209.5 ps                    +198.1 ps               S13, SE13
hold slack at FF, sign-off                          +5.5 ps                      +7.7 ps                 S13, SE13
slew and capacitance misses, sign-off               0                            0                       S13, SE13
static drop VDD, sign-off                           1.73%                        1.75%                   S13, SE13
static drop VSS, sign-off                           1.53%                        1.53%                   S13, SE13
setup at SS on the updated kit, own script          +15.2 ps                     +15.2 ps                K13, KE13
hold over SS and FF on the updated kit, own script  +6.9 ps                      +9.0 ps                 K13, KE13
SLVT share of standard cells                        19.7%                        19.7%                   O13
banned instances                                    0                            0                       O13, E13
standard cells                                      134,485                      134,572                 O13
instances touched                                   \-                           94 (0.070%)             SE13
==================================================  ===========================  ======================  =========

The closed column is timed on the installed kit and the ECO column on the updated one, so
the two differ by the kit as well as by the ECO. The router's own figures (+3.9 ps setup at
SS before and after) read about 10 ps lower than OpenROAD and sign-off.

SE13 took 113 minutes and ended ``SIGNOFF PASS fde_eco: 29 passed``. Its ``frozen`` check
found logic, pins, pin order and outline unchanged against R13, with ``cells_added`` 87,
``cells_removed`` 0, ``cells_resized`` 7, ``cells_moved`` 0 and ``nets_rerouted`` 181, and
``eco_touched_pct`` read 0.070 against 8. Timing, parasitics and the drop were taken on the
updated Liberty and extraction rules, and the layout was read with the updated LEFs. The
figures are recorded in ``runs/signoff.csv`` under ``fde_eco``, and the run record is
record 10 in ``runs/``.

Release 1.1 (E20)
~~~~~~~~~~~~~~~~~

The ECO of release 1.1 is run E20, ``make eco THREADS=6`` on the closed layout R20 in a
clean build of commit 4af98b4, which rebuilt R20 bit for bit (DEF and netlist). The release
build of commit 03aca2f gave the same ECO database. The
kit update and the ECO scripts are those of release 1.0, and the updated kit was made again
from the installed platform in the same build. The ECO took 56 s and at most 3.1 GB.

R20 holds no removed cell, so the search found none and nothing was swapped or split. On
the updated kit R20 already met setup and hold at both corners with no slew, capacitance or
fan-out miss, and ``repair_design`` and the setup repair changed nothing. The hold repair
found no failing endpoint, but it counted 85 endpoints that met hold too narrowly for
coupling and variation and padded them with 82 buffers, as in release 1.0. No cell was
resized, and legalization moved no cell. Each buffer splits one net, so 164 nets were
routed again. The first pass of the detailed router left two violations on M4 (one
spacing, one short), which the second pass cleared, and the antenna check found none. The
wire length grew from 761,346 to 761,411 um.

===========  =====  ==================================================================
kind         count  cells and cause
===========  =====  ==================================================================
added        82     ``HB1xp67_ASAP7_75t_R`` hold buffers, 59 before scan inputs of scan
                    flops, 11 before flop data inputs and 12 before write-data pins of
                    seven SRAMs
removed      0      no removed cell in R20
resized      0      no repair resized a cell
moved        0      every unchanged cell locked during legalization
===========  =====  ==================================================================

The ECO touched 82 instances, 0.077% of the 105,898 placed standard cells of R20, against
the goal of at most 8% (``eco_touched_pct``). These counts are the ECO's own.

===================================  ==================  ==================  ==================
figure                               R20, installed kit  R20, updated kit    E20, updated kit
===================================  ==================  ==================  ==================
setup slack at SS                    +31.2 ps            +27.0 ps            +27.0 ps
hold slack at SS                     +22.3 ps            +22.0 ps            +22.0 ps
setup slack at FF                    +229.3 ps           +226.7 ps           +226.7 ps
hold slack at FF                     +8.6 ps             +8.6 ps             +8.7 ps
slew, capacitance, fan-out misses    0                   0                   0
static drop VDD, flow's estimate     1.83% (12.8 mV)     1.83% (12.8 mV)     1.83% (12.8 mV)
static drop VSS, flow's estimate     2.36% (16.5 mV)     2.36% (16.5 mV)     2.36% (16.5 mV)
standard cells                       105,898             105,898             105,980
standard-cell area (um2)             14,707.9            14,707.9            14,712.7
SLVT share of standard cells         20.2%               20.2%               20.2%
banned instances                     0                   0                   0
instances touched                    \-                  \-                  82 (0.077%)
===================================  ==================  ==================  ==================

The first column is R20 timed with OpenROAD on the SPEF and SDC of the closed hand-off, with
the drop and cell figures of the flow's final reports. The second and third columns are the
ECO's reports before repair and at the end (``reports/eco_summary.txt``, ``eco_start_*.txt``,
``eco_cells.txt`` and ``eco_ir.txt``). OpenROAD reads the ECO hand-off at +27.1 ps setup at
SS and +8.7 ps hold at FF, within 0.2 ps of the ECO's report. The update costs R20 about
4 ps of setup at SS and moves hold by at most 0.3 ps. The drop estimate shares the workload map among
the cells of each bin and the ECO leaves the grid as it is, so the drop did not move.

The whole sign-off run of E20, part of the ``make signoff`` of commit 03aca2f (record 13),
passed: ``frozen`` found logic, pins, pin order and outline unchanged against R20, with
``cells_added`` 82, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 164 and ``eco_touched_pct`` 0.077 against 8. On the updated kit sign-off
read +33.5 ps setup at SS, +8.6 ps hold at FF, 1.89% and 2.23% drop and 191.0 mW. On R20 sign-off read 6.1 ps more
setup at SS than the flow (+37.3 against +31.2 ps, record 12 in ``runs/``), because its
extraction gives less capacitance. Neither ``make kit-timing`` nor ``make eco-timing`` was
run. The project's own checks on E20 (scan shift, reset X check, cell report and floorplan
check) passed within the same ``make signoff``.
