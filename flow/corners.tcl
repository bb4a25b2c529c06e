# Kit views at the slow and fast corners

# Read both corners
# RVT is left out, because no cell of the design or of repair uses it.
source [file dirname [info script]]/kit_views.tcl
read_kit_views $platform {SS FF} {LVT SLVT}
