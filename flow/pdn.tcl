# Power grid: M1/M2 rails, M5/M6 straps, M8/M9 mesh, SRAM pins joined on M5

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The rails reach an M5 strap of their net every 2.7 um. At twice that pitch
# the drop on the thin rails alone took the dense datapath past 4%.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 carries a strap of each net every 5.4 um, so that M6 reaches the mesh
# through single via layers. A via stack from M5 straight to M8 leaves M6
# pads taller than M6's 640 nm limit and M7 pads too narrow to enclose V7.
# With M7 straps every 10.8 um, sign-off's drop fed at bumps reached 2.9%.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.078

# The mesh is reserved for power: a strap of each net per pitch on both
# layers, the two nets interleaved. The pitch follows the outline's feed
# points.
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width 1.6 -spacing $::env(MESH_SPACING) -pitch $::env(MESH_PITCH) \
    -offset $::env(MESH_OFFSET)
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays from M6 upwards break the V6 spacing rule, and those
# between M8 and M9 the wide-metal rule, so their cut pitches are set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: the core straps run over them, since they block only M1 to M4, and
# their M4 supply pins join the M5 straps.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -voltage_domains CORE \
  -orient {R0 MY} -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid sram -layers {M4 M5}
