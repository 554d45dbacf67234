# The platform's tracks miss the cells' pin grid (0.48 um across, 0.42 um up), which slows detailed routing
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# TopMetal1 is 1.64 um wide with 1.64 um spacing, so signal tracks lie 3.28 um apart; on the LEF's pitch of
# 2.28 um neighbouring wires break spacing, and detailed routing did not converge over the SRAMs
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
