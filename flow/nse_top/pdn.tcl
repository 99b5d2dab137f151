# Top power grid

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 straps where no partition lies, and M6 and M7 straps over the whole die. The M7 straps are the supply
# pins, fed by the chip's M8. The M6 settings live in config.mk, because the pin script keeps the soft-bit pins off the straps,
# and the partition's sign-off feeds its M5 pins where these M6 straps cross them.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $::env(TOP_M6_STRAP_WIDTH) -spacing $::env(TOP_M6_STRAP_SPACING) \
  -pitch $::env(TOP_M6_STRAP_PITCH) -offset $::env(TOP_M6_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M7 -width $::env(TOP_M7_STRAP_WIDTH) -spacing 0.096 -pitch $::env(TOP_M7_STRAP_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts 45 nm apart or more, because pdngen's default array breaks the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the partitions' M5 straps, which are their supply pins, to the M6 straps that cross them. A halo of 0.5 um lets the
# top's M5 straps run past the outermost rails of the strip and the channels, which lie 1 um from a partition, while keeping
# their ends clear of the partition's own M5 pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells nse_partition -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M5 M6}
