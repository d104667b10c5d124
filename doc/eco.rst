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

Results on the current closed layout
------------------------------------

These runs were made on a copy of the closed layout that the flow built at commit 934a4b2
with uncommitted changes (run R11, 135,599 standard cells). The ECO scripts are those of this
change, E2 and KE2 ran on the working tree at commit be56a01, and all runs used
``THREADS=4``, the sign-off runs ``-j 2``.

======  =====================================================================================
run     what
======  =====================================================================================
K11     ``scripts/kit_update_timing.tcl`` on the closed layout (OpenROAD, ``scan_en`` held at
        0 as in sign-off)
E2      ``make eco``: figures before repair (start) and at the end, from the router's own
        extraction with ``scan_en`` free. 64 s and 3.5 GB, detailed routing 3 s
KE2     ``make eco-timing`` on the layout of E2
F1      ``signoff run signoff/fde_eco.toml --only frozen,placement,goals``, 10 minutes
T1      ``signoff run signoff/fde_eco.toml --only corners,parasitics,slack,electrical``,
        25 minutes
======  =====================================================================================

F1 and T1 read the layout of an earlier ECO run whose scripts differed from E2's only in
what they report. It had the same cells added, resized and rerouted, and the same slack.

The closed layout already meets timing on the updated kit, so the ECO found no removed cell
and no failing endpoint. All it changed came from hold repair, which pads endpoints that meet
hold by only a few picoseconds: 75 hold buffers and 6 cells resized. 162 nets were routed
again with no router violation, and no cell that kept its master was moved.

========================================  ==========  ==============  =========
figure                                    before      after the ECO   run
========================================  ==========  ==============  =========
setup slack at SS, sign-off               -           +13.6 ps        T1
hold slack at SS, sign-off                -           +24.0 ps        T1
setup slack at FF, sign-off               -           +187.0 ps       T1
hold slack at FF, sign-off                -           +8.3 ps         T1
slew and capacitance misses, sign-off     -           0               T1
setup slack at SS, OpenROAD               +15.0 ps    +15.0 ps        K11, KE2
hold slack over SS and FF, OpenROAD       +8.8 ps     +8.8 ps         K11, KE2
setup slack at SS, router                 +3.7 ps     +3.7 ps         E2
hold slack at SS, router                  +24.2 ps    +24.2 ps        E2
setup slack at FF, router                 +190.5 ps   +190.5 ps       E2
hold slack at FF, router                  +8.7 ps     +8.7 ps         E2
slew and capacitance misses, router       0           0               E2
drop on VDD                               6.02%       6.02%           E2
drop on VSS                               6.23%       6.23%           E2
SLVT share of cells                       17.7%       17.7%           E2
removed cells in the layout               0           0               E2
instances touched                         -           81 (0.060%)     F1
========================================  ==========  ==============  =========

Sign-off's worst hold at FF is the scan path from
``u_weight.g_branch[1].u_estimate.real_real_1[40]`` to the ``SI`` pin of ``imag_real_1[38]``.
The router's own extraction reads setup at SS about 10 ps lower than OpenROAD and sign-off
do. It also times the shift paths with ``scan_en`` free, and which path sets its worst slack
was not traced.

The drop is the flow's estimate at 0.70 V with the workload's power map, worst at the
register file ``g_lane[0].u_lane.u_rf32``. The estimate's inputs changed while these runs
were made (an earlier ECO run read 5.26% and 5.45%), and the ECO does not touch the grid, so
it gives the same drop before and after. Both rails are over the 3% limit, for the reason
that the closed layout's open item gives.

===========  =====  ==================================================================
kind         count  cause
===========  =====  ==================================================================
added        75     hold buffers at endpoints that met hold narrowly
removed      0
resized      6      hold repair
moved        0      every unchanged cell locked during legalization
===========  =====  ==================================================================

Sign-off's frozen check found the same counts (``cells_added=75 cells_removed=0
cells_resized=6 cells_moved=0``, ``nets_rerouted=159``), kept logic, pins, pin order and
outline, and gave ``eco_touched_pct`` as 0.060 against the bound of 8.

Not yet checked
---------------

Sign-off's routing, antenna, clock, power, drop, equivalence and deck checks have not been
run on the ECO's layout, and neither has a whole sign-off run. Sign-off timed the layout on
the updated kit (T1), so the project's kit timing script is only a second opinion here. The
closing runs fill the table above again, on the closed layout of the day.
