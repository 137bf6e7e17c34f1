# Turns slice 2's bank 0 macro to R180 in a placed DEF, so that its pins face
# away from the channel; the floorplan check must reject the result.
/slice\\\[2\\\]\.data_bank\.u_bank0\.u_macro fakeram_256x128/s/) FN ;/) S ;/
