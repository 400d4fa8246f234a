# Decap cells in the row gaps before detailed routing, and fill cells for the remainders. The kit's density
# rules ask for 35% Activ and 15% GatPoly over the chip, and the top's rows are mostly empty: sg13g2_decap_8
# is half Activ and 40% GatPoly, a fill cell about a quarter and a sixth (top-route-2 read 28.4% and 11.9%).
# Placed after routing, decap cells broke M1.b beside the router's Metal1.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
