==========================================
Release 1.2: the DONE_LOST metal-only ECO
==========================================

This folder keeps the scripts and patches of release 1.2's metal-only ECO,
which added STATUS and IRQ_ENABLE bit 11 (DONE_LOST) to release 1.1's layout
from spare cells on Metal1 to Metal5 and their vias (Azimuth Focuser Release
1.2, section 2). From release 2.0 on, DONE_LOST is in the RTL, testbench and
model, and no layout needs the ECO.

The files run at commit 8f842dc, where they stand at the paths below and
where ``make signoff SIGNOFF_ARGS=--record`` rebuilds release 1.1's layout,
makes the ECO and signs off both layouts (runs/r13_eco_release.rst). On the
main line nothing builds, includes or checks them, and CI does not read them.

======================================  ==========================================
File here                               Path at commit 8f842dc
======================================  ==========================================
rtl.patch, tb.patch, model.patch        eco/ (the function change, applied to a
                                        copy of rtl, tb and model)
spares.rst                              eco/ (the spare cells that the ECO took)
base_layout.digest                      eco/ (release 1.1's layout, as rebuilt)
flow/az_focuser/eco_done_lost.tcl       flow/az_focuser/ (the ECO on the routed
                                        database)
scripts/eco_paths.tcl                   scripts/ (slack through the spare cells)
scripts/eco_picture.py                  scripts/ (picture of the ECO's nets)
scripts/gds_layer_diff.py               scripts/ (GDS layers against the base)
signoff/az_focuser_eco1.toml            signoff/ (sign-off configuration of the
                                        ECO layout)
tests/cases/eco_layer_change.py         tests/cases/ (bad input of the layer
                                        check)
tests/faults/eco_done_lost_*.patch      tests/faults/ (faults planted in the
                                        patched copy)
eco.mk                                  the ECO rules of that commit's Makefile
======================================  ==========================================
