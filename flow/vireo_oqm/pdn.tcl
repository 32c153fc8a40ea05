# =============================================================================
# pdn.tcl  vireo_oqm power grid, M1 to M9
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# M1 and M2 follow the rails and M5 straps feed them; the banks block M5, so
# these stop at each bank. M6 and M7 straps cross the whole outline, banks
# included, and feed each bank's M5 straps. The M8 and M9 mesh carries power
# alone at the deck's widest strap (2 um) and least wide spacing (1 um), a
# pitch of 6 um for each net, so that two or three straps of each net run
# under every 16 um bump. VDD bumps lie at (30 + 60i, 30 + 60j) and VSS 30 um
# further in x and y. The pitches are half those of the first grid, whose
# drop was spread over every layer group (4.4% and 5.1% with the banks'
# power). Strap offsets count from the core's corner to the strap's centre
# line.

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 5.4

set mesh_width  2.0
set mesh_pitch  6.0
set core_corner [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set mesh_offset [expr {6.0 - $core_corner}]
set mesh_space  [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_space -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_space -pitch $mesh_pitch -offset $mesh_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen packs V6 cuts 34 nm apart where the deck wants 45 nm, so the cut
# pitch is set to 32 nm of cut and 46 nm of space. V8 arrays break the GDS
# wires check at the default pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------
# A bank's supply pins are its own M5 straps. The top's M6 straps cross them
# and drop vias at each crossing.

define_pdn_grid -name bank -voltage_domains CORE -macro -cells {oqm_bank} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid bank -layers {M5 M6}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
# The SRAMs bring their supply as M4 bars across the macro. The core's M5
# straps run on over them, and this grid drops vias at each crossing.

define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram7_2048x39} \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
