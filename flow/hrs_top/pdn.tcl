# ============================================================================
# pdn.tcl : top power grid and slice supply connection
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2, M5 and M6 straps for the spine's cells, M7
# straps over the whole die, and the M8 and M9 mesh that the chip grid feeds.
# Each slice draws about 107 mA through its M6 straps, and with M7 every
# 12 um and M8 and M9 every 25 um the slices' pins sat 6.8% (VDD) and 7.7%
# (VSS) below the feed points (run R15). M7 now has a strap pair every 6 um,
# its widest width being 0.544 um, and M8 and M9, which carry no signals,
# cover half the die.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 pairs every 5.4 um: with 10.8 um (R33) the spine's east corners, whose
# rows the M5 runs between two M6 pairs feed, read 1.62% (VDD) and 1.61%
# (VSS) of drop in the spread analysis (make ir-spread), against 1.5%. The
# trial at 5.4 um (R36) read 0.59% there with the same powers.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 2.7
# M6 pairs every 12.4 um put one pair just inside each edge of the spine
# (y = 114.848 to 254.848; the slices' halos end 1 um inside it) and none
# on its centre line, where the H-tree's trunk runs. With a 21.6 um pitch
# the spine's rows within 22 um of its south edge were fed only by M5 runs
# from the first M6 pair, and its corners at the die's ends dropped 4.0%
# in R24.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 12.4 -offset 2.54
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 6.0 -offset 3.0 \
    -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 6.4 -offset 6.0 \
    -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 6.4 -offset 6.0 \
    -extend_to_boundary

# V6 and V8 arrays at pdngen's own pitch break the cut spacing rules, so
# both connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# The slices bring their supplies up as M6 straps. The core grid's M7
# straps run over them, so the slice grid only adds the M6 to M7 vias.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells hrs_slice \
    -halo {1.0 1.0 1.0 1.0}

add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}
