# Routing tracks

# Set the lower layers on the cells' own grid (0.48 um across, 0.42 um up),
# since the kit's default tracks miss the pins and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
