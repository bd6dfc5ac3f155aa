# ============================================================================
# pdn.tcl : power grid from rails to the M9 supply straps
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails, straps and mesh
# ----------------------------------------------------------------------------
# Each net has an M7 strap every 10.8 um. At 21.6 um (runs P8 and P9) the
# VSS straps nearest the east register files stood 8 to 16 um away along the
# 0.288 um M6 straps, and sign-off read 5.51% of drop there (run P8); trial T3
# gives the figures of each change.
# The M9 straps are the block's supply pins, fed from the bumps above.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072  -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096  -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856  -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.800  -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 3.800  -pitch 10.8 -offset 1.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 and V8 cuts closer than the deck allows. These pitches keep
# V6 at its 45 nm spacing and V8 legal in the streamed layout.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------
# The macros' supply pins are horizontal M4 straps. The core's M5 straps, at
# 5.4 um, cross an 8.36 um wide macro once a net or only at its edge, where
# pdngen placed no via (88 PDN-0110 warnings), so the macros get M5 straps of
# their own every 1.08 um, joined to the core's M6 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe  -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
