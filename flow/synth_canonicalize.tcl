# clock gates
# sarp_clock_gate is the latch and gate of sg13g2_slgcp_1, with the test
# enable on its SCE input, so the cell replaces every instance before the
# latch can be mapped to separate cells. The frontend names each instance's
# module apart, so they are first renamed to the common type.
foreach module [tee -q -s result.string select -list-mod sarp_clock_gate$*] {
  chtype -map $module sarp_clock_gate
}
techmap -map $::env(PROJECT_DIR)/flow/clock_gate.v t:sarp_clock_gate
