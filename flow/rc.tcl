# Units: kohm and pF per um, vias in kohm.
# Fitted to the kit's extraction of a routed pass, which sign-off scales in capacitance only, by 1.12 at the slow
# corner and 0.88 at the fast. The global-route estimate's wire capacitance totals the scaled extraction; it counts
# more vias than the router lays, so its resistances, vias at sign-off's 20 ohm included, are scaled by 0.606 to
# the extracted total. Placement takes the nominal capacitance per um with the corner's scale only. Raising it by
# a further 1.19 for detours, which matches the extracted total, made placement's electrical repair insert
# 33,334 buffers (286,434 um2) where 25,148 (211,623 um2) served, and put the placed L at 48.7% against 47.4%,
# while the long nets that the estimate misses stayed missed.

# SLOW
set_layer_rc -corner slow -layer Metal1 -resistance 5.1795E-03 -capacitance 1e-10
set_layer_rc -corner slow -layer Metal2 -resistance 1.5366E-03 -capacitance 1.7989E-04
set_layer_rc -corner slow -layer Metal3 -resistance 9.3537E-04 -capacitance 1.9447E-04
set_layer_rc -corner slow -layer Metal4 -resistance 3.8270E-04 -capacitance 1.7705E-04
set_layer_rc -corner slow -layer Metal5 -resistance 4.1460E-04 -capacitance 9.1203E-05
foreach via {Via1 Via2 Via3 Via4} { set_layer_rc -corner slow -via $via -resistance 12.122E-3 }
set_wire_rc -corner slow -signal -resistance 2.1486E-03 -capacitance 1.9384E-04
set_wire_rc -corner slow -clock -resistance 2.5772E-03 -capacitance 1.6219E-04

# FAST
set_layer_rc -corner fast -layer Metal1 -resistance 5.1795E-03 -capacitance 1e-10
set_layer_rc -corner fast -layer Metal2 -resistance 1.5366E-03 -capacitance 1.4134E-04
set_layer_rc -corner fast -layer Metal3 -resistance 9.3537E-04 -capacitance 1.5280E-04
set_layer_rc -corner fast -layer Metal4 -resistance 3.8270E-04 -capacitance 1.3911E-04
set_layer_rc -corner fast -layer Metal5 -resistance 4.1460E-04 -capacitance 7.1659E-05
foreach via {Via1 Via2 Via3 Via4} { set_layer_rc -corner fast -via $via -resistance 12.122E-3 }
set_wire_rc -corner fast -signal -resistance 2.1486E-03 -capacitance 1.5230E-04
set_wire_rc -corner fast -clock -resistance 2.5772E-03 -capacitance 1.2743E-04
