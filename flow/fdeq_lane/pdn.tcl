# Lane grid: rails on M1 and M2, M5 straps, M6 straps as the supply pins
# The drop is nearly all in the rails between two M5 straps. With M5 straps every 10.8 um the lane
# (26 mW) dropped 2.2% against its 1% share, so they stand every 5.4 um, the last within 1 um of the
# east edge. They take 6% of the M5 tracks, of which the signals use under 3%.
define_pdn_grid -name lane -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
