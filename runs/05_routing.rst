Routing
=======

Global routing had no overflow from the first try (up to 133 gcell edges over the adjusted
capacity, each with free tracks left). Detailed routing stopped at once on the first try:

::

  [ERROR DRT-0073] No access point for u_spec.u_sram_b0_p0.u_macro/rd_out[0] (fakeram_256x128)

Both spectra-store columns stood FN (pins east) back to back, so the pins of the western
column faced the eastern macro. The 8 um channel was moved between the two columns, so the
western pins face it and the eastern pins face the combiner, at the same total width.

Two later faults were found the same way. The filler step stopped at "No fillers found
for RVTN", because a filler must match the implant beside it, so fillers of all three
thresholds are used. The router's checker then listed 157 markers that the router had left
out of its count: each a short of a VDD or VSS rail on M2 against the M2 routing blockage
of the keep-out, one per row, where the rows beside the keep-out started exactly on its
edge. Those rows now start one site clear of it.

==========================  ===============  ===============  ===============
figure                      run 7            run 10           run 11
==========================  ===============  ===============  ===============
overflow                    0                0                0
router violations           0 (+157 left     0 (+157 left     0
                            out)             out)
detailed route, wall        23 s             31 s             35 s
instances                   135,576          135,301          135,599
==========================  ===============  ===============  ===============

Figures from the flow's logs (8 threads for runs 7 and 9, 4 threads for 10 and 11).
