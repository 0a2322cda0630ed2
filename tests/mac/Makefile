# MAC, clock-crossing, PTP and bridge testbenches

ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/mac/tests
VFLAGS  := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2
RTL     ?= $(ROOT)/rtl
MODELS  := $(ROOT)/sim/ecp5/ODDRX1F.v $(ROOT)/sim/ecp5/IDDRX1F.v $(ROOT)/sim/ecp5/DELAYF.v

SYNC    := $(RTL)/common/lnic_sync_bit.sv $(RTL)/common/lnic_reset_sync.sv
FIFO    := $(SYNC) $(RTL)/common/lnic_async_fifo.sv
MAC     := $(RTL)/common/lnic_pkg.sv $(FIFO) $(RTL)/common/lnic_handshake.sv $(wildcard $(RTL)/mac/lnic_mac_*.sv) $(RTL)/mac/lnic_rgmii_mac.sv
BRIDGE  := $(RTL)/common/lnic_pkg.sv $(SYNC) $(RTL)/common/lnic_handshake.sv $(RTL)/common/lnic_reg_bridge.sv
PTP     := $(RTL)/common/lnic_pkg.sv $(SYNC) $(RTL)/ptp/lnic_ptp_clock.sv $(RTL)/ptp/lnic_time_slots.sv
MDIO    := $(RTL)/common/lnic_pkg.sv $(SYNC) $(RTL)/mac/lnic_mdio.sv $(RTL)/mac/lnic_mac_counter_bank.sv

.PHONY: all fifo mac bridge ptp mdio mutants

all: fifo mac bridge ptp mdio

# Each run prints a PASS line, and a missing one fails the target
define run
	@mkdir -p $(BUILD)
	verilator $(VFLAGS) --top-module $(1) -Mdir $(BUILD)/$(1) $(2) > $(BUILD)/$(1).build.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1).build.log; exit 1; }
	$(BUILD)/$(1)/V$(1) $(3) | tee $(BUILD)/$(1).log
	@grep -q "^PASS $(1)" $(BUILD)/$(1).log
endef

fifo:
	$(call run,tb_async_fifo,$(FIFO) tb_async_fifo.sv,)
	@mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_async_fifo.vvp -s tb_async_fifo tb_async_fifo.sv $(FIFO)
	vvp -n $(BUILD)/tb_async_fifo.vvp +cycles=200 | tee $(BUILD)/tb_async_fifo.icarus.log
	@grep -q "^PASS tb_async_fifo" $(BUILD)/tb_async_fifo.icarus.log

mac:
	$(call run,tb_rgmii_mac,$(MODELS) $(MAC) tb_rgmii_mac.sv,+ppm=200)
	$(BUILD)/tb_rgmii_mac/Vtb_rgmii_mac +ppm=-200 | tee $(BUILD)/tb_rgmii_mac.slow.log
	@grep -q "^PASS tb_rgmii_mac" $(BUILD)/tb_rgmii_mac.slow.log

bridge:
	$(call run,tb_reg_bridge,$(BRIDGE) tb_reg_bridge.sv,)

ptp:
	$(call run,tb_ptp_slots,$(PTP) tb_ptp_slots.sv,)

mdio:
	$(call run,tb_mdio_counters,$(MDIO) tb_mdio_counters.sv,)

# Planted faults in copies of the RTL, each of which its testbench must catch
mutants:
	./mutants.sh
