# the power grid's definition, sourced by the pdn stage and by scripts/ir_probe.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with its pins on M6, the top supply layer
# M5 straps stand in VDD and VSS pairs every 10.8 um, the platform's own pitch. Each pair carries a
# V2 to V4 stack on every row, and at 5.4 um those stacks held 2,254 of route12's 11,399 routing
# violations in the 0.27 um under the pair (about 450 in any other 0.27 um of the pitch).
# The M6 straps, which carry the current in from the block's pins, stay every 5.4 um and run to the
# die's west and east edges, so that the tile can join them there (they stopped at the core before).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# narrow macros keep a pair every 5.4 um
# A pair every 10.8 um can miss a macro narrower than 11.1 um (the 8.36 um fault-map and sequence-table
# macros and the 6.08 um search queue), so their grid adds its own M5 pairs across their M4
# supply stripes. The 14.63 um retry trackers join them: with one pair across each, sign-off's
# static drop in run route17 was 3.28% on VDD and 3.19% on VSS at the four trackers (limit 3%),
# against 1.77% at the next worst point.
define_pdn_grid -name narrow_macros -voltage_domains CORE -macro \
    -cells {fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46 fakeram7_64x28} \
    -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid narrow_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid narrow_macros -layers {M4 M5}
add_pdn_connect -grid narrow_macros -layers {M5 M6}

# other macros join the M5 straps through their M4 stripes
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

