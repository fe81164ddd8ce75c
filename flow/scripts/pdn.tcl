# ==============================================================================
# pdn.tcl : power grid from the cell rails to the M9 mesh
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The block is fed on its M9 straps, which become its supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Cell rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Ladder. The M5 and M6 pitches are set by the static drop: the cell rails
# between two M5 straps carry most of it.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 1.35 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 0.513

# M6 and M8 both run horizontally, so short-pitch M7 straps join the ladder to
# the mesh. A via stack from M5 straight to M8 would leave M6 and M7 landings
# of widths that the kit's rules forbid.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.000 -pitch 5.4  -offset 1.000

# Mesh
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.200 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.200 -pitch 10.8 -offset 1.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Cut pitches keep the V6 and V8 arrays at the deck's cut spacing, which the
# default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Memory grid
# ------------------------------------------------------------------------------

# The memories have supply rails on M4. M5 straps cross them and join the M6
# ladder above.
define_pdn_grid -name memory -voltage_domains CORE -macro \
    -cells {fakeram7_256x256 fakeram_256x64} -halo {0 0 0 0}

add_pdn_stripe -grid memory -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 1.000

add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
