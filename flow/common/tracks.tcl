# the platform's tracks miss the cell pin grid, so use 0.48 um across and 0.42 um up on every thin layer.
# Metal2 keeps the cells' 0.48 um grid for pin access; a level may set METAL4_X_PITCH to put Metal4, which reaches
# no cell pin, at 0.42 um, the layer's pitch in the other direction and above its 0.41 um width plus spacing
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set x_pitch 0.48
  if { $layer eq "Metal4" && [info exists ::env(METAL4_X_PITCH)] } {
    set x_pitch $::env(METAL4_X_PITCH)
  }
  make_tracks $layer -x_offset 0.0 -x_pitch $x_pitch -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
