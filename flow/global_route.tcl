# LAYER ADJUSTMENT
# With the platform's flat 25% on M2 to M7, global routing put 53% of M2's resources to use and 7% of M5's, and
# detailed routing then met 26,000 violations after its first pass, most of them on M2. A larger reduction on
# the lower layers moved a quarter of M2's wire to M5 and M6, still without overflow. It is set here, not in
# FASTROUTE_TCL, so that placement is not changed.
# M4 and M6 carry the antenna bus's 512 input pins, which lie within the lowest 25 um of the west edge with
# their input and hold buffers beside them. At 0.35 and 0.20 the gcell column just inside those pins ran out
# of horizontal tracks, so these two layers are reduced less.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.20

# SLEW MARGIN
# The repair after global routing reads estimated wires, which fall well short of the extracted ones on long
# nets: in run3 a port buffer placed 190 um from its output port read 270 ps of slew at SS on the placement
# estimate and 476 ps on the extracted wires, and 220 pins ended over the 320 ps limit at SS. Slew is repaired
# here to 40% under the limit (192 ps), which takes in that net; the ECO stage repairs what still remains on the
# extracted wires.
set ::env(SLEW_MARGIN) 40

# HOLD MARGIN
# The tree stage and this one repaired hold to 10 ps on estimated wires, and in run6 one scan hop between two
# branches of the tree still ended at -0.285 ps on the extracted wires at FF. The repair after global routing
# takes hold to 15 ps.
set ::env(HOLD_SLACK_MARGIN) 15
