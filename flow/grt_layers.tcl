# ============================================================================
# grt_layers.tcl : global-routing capacity per layer, for the router only
# ============================================================================

# The floorplan's 0.20 on every layer (fastroute.tcl) stays for the
# placer's routability model. On full-1 it left M2 at 47% of its capacity
# and M5 and M7 at 10% and 1%, and the detailed router found 43,195
# violations after its first pass, 80% of them on M2 and M3 (eolKeepOut,
# shorts, spacing), and took 3 h 51 min. Less of M2 and M3 for the global
# router moves wires up. On full-1's global-route database, 0.55/0.40/0.30
# left 254 overflowing edges at the DFI pins (M2, M4, M6); these left none,
# put M2 at 51% and M5 at 10%, and the detailed router's first pass on that
# guide ended with 7,809 violations instead of 43,195 (a scratch trial at 7
# threads, first pass only).
foreach {layer adjustment} {M2 0.40 M3 0.30 M4 0.20 M5 0.15 M6 0.20 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
