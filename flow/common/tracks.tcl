# Routing tracks

# Put Metal1 to Metal5 on the cell grid (0.48 um across, 0.42 um up); the
# platform pitches miss it and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Space TopMetal1 tracks by its width plus its spacing (1.64 + 1.64 um).
# The technology LEF gives a pitch of 2.28 um, so wires on neighbouring tracks
# broke the spacing rule, and the slice's first detailed route ended its first
# pass with 2,388 shorts and 1,281 spacing faults on TopMetal1.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
