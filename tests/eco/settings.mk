# Test ECO of the AXI slave

# Take reads and writes in turn
# The patch lets a waiting read go first after each write and adds the flop
# that keeps the turn. It is planned on the placed netlist, because CI
# builds no routed database, and it has no test patch.
ECO_START_CONFIG := signoff/acm_backend.toml
ECO_RTL_PATCH := tests/eco/rtl.patch
ECO_REGISTERS := u_axi_slave.write_accept u_axi_slave.s_axi_arready u_axi_slave.word_address* \
  u_axi_slave.write_data* u_axi_slave.read_turn
ECO_PREFIX := ecotest_
ECO_LAYOUT_NETLIST = $(PLACED_NETLIST)
ECO_DIR := build/eco_test
