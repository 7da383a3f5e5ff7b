# ============================================================================
# gate_edges.mk : macro clock edge check and its self-test
# ============================================================================

BUILD               ?= build
GATE_EDGES_BUILD    := $(BUILD)/checks/gate_edges
GATE_EDGES_SELFTEST := $(BUILD)/checks/gate_edges_selftest

.PHONY: check-gate-edges check-gate-edges-selftest

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

check-gate-edges:
	bash scripts/run_gate_edges.sh rtl $(GATE_EDGES_BUILD)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Each copy of the RTL ties one gate enable high, so its macro sees the free
# clock and that gate kind alone must break the edge rule. The tags and the table share rfa_sram_2p_64x64, so their copies add
# a renamed wrapper with the gate tied and move only their own instance to it.
define gate_edges_tied_run
	! bash scripts/run_gate_edges.sh $(GATE_EDGES_SELFTEST)/$(1)/rtl $(GATE_EDGES_SELFTEST)/$(1)/run \
	  > $(GATE_EDGES_SELFTEST)/$(1).log 2>&1
	grep "^FAIL: $(2): [0-9]* cycles broke the edge rule" $(GATE_EDGES_SELFTEST)/$(1).log
	! grep "cycles broke the edge rule" $(GATE_EDGES_SELFTEST)/$(1).log | grep -v "^FAIL: $(2):"
endef

gate_edges_tied_wrapper = sed -e 's/^module rfa_sram_2p_64x64 (/module rfa_sram_2p_64x64_tied (/' \
                   -e "s/\(\.enable *\)($(1))/\1(1'b1)/" rtl/common/rfa_sram_2p_64x64.sv

check-gate-edges-selftest:
	rm -rf $(GATE_EDGES_SELFTEST)
	mkdir -p $(GATE_EDGES_SELFTEST)

	mkdir -p $(GATE_EDGES_SELFTEST)/data
	cp -r rtl $(GATE_EDGES_SELFTEST)/data/rtl
	sed -i "s/\(\.enable *\)(clock_enable)/\1(1'b1)/" $(GATE_EDGES_SELFTEST)/data/rtl/common/rfa_sram_1rw_256x128.sv
	if cmp -s rtl/common/rfa_sram_1rw_256x128.sv $(GATE_EDGES_SELFTEST)/data/rtl/common/rfa_sram_1rw_256x128.sv; then \
	  echo "rfa_sram_1rw_256x128 has no clock_enable gate to tie"; exit 1; \
	fi
	$(call gate_edges_tied_run,data,slice data)

	mkdir -p $(GATE_EDGES_SELFTEST)/tag_read
	cp -r rtl $(GATE_EDGES_SELFTEST)/tag_read/rtl
	$(call gate_edges_tied_wrapper,read_enable) >> $(GATE_EDGES_SELFTEST)/tag_read/rtl/slice/rfa_tag.sv
	sed -i 's/rfa_sram_2p_64x64 u_tags/rfa_sram_2p_64x64_tied u_tags/' $(GATE_EDGES_SELFTEST)/tag_read/rtl/slice/rfa_tag.sv
	if ! grep -q "rfa_sram_2p_64x64_tied u_tags" $(GATE_EDGES_SELFTEST)/tag_read/rtl/slice/rfa_tag.sv \
	   || ! grep -q "\.enable *(1'b1)" $(GATE_EDGES_SELFTEST)/tag_read/rtl/slice/rfa_tag.sv; then \
	  echo "rfa_tag has no u_tags read gate to tie"; exit 1; \
	fi
	$(call gate_edges_tied_run,tag_read,slice tag read)

	mkdir -p $(GATE_EDGES_SELFTEST)/table_write
	cp -r rtl $(GATE_EDGES_SELFTEST)/table_write/rtl
	$(call gate_edges_tied_wrapper,write_enable) >> $(GATE_EDGES_SELFTEST)/table_write/rtl/top/rfa_ref_table.sv
	sed -i 's/rfa_sram_2p_64x64 u_table/rfa_sram_2p_64x64_tied u_table/' \
	  $(GATE_EDGES_SELFTEST)/table_write/rtl/top/rfa_ref_table.sv
	if ! grep -q "rfa_sram_2p_64x64_tied u_table" $(GATE_EDGES_SELFTEST)/table_write/rtl/top/rfa_ref_table.sv \
	   || ! grep -q "\.enable *(1'b1)" $(GATE_EDGES_SELFTEST)/table_write/rtl/top/rfa_ref_table.sv; then \
	  echo "rfa_ref_table has no u_table write gate to tie"; exit 1; \
	fi
	$(call gate_edges_tied_run,table_write,table write)

	mkdir -p $(GATE_EDGES_SELFTEST)/buffer_write
	cp -r rtl $(GATE_EDGES_SELFTEST)/buffer_write/rtl
	sed -i "s/\(\.enable *\)(write_enable)/\1(1'b1)/" $(GATE_EDGES_SELFTEST)/buffer_write/rtl/common/rfa_sram_2p_128x64.sv
	if cmp -s rtl/common/rfa_sram_2p_128x64.sv $(GATE_EDGES_SELFTEST)/buffer_write/rtl/common/rfa_sram_2p_128x64.sv; then \
	  echo "rfa_sram_2p_128x64 has no write gate to tie"; exit 1; \
	fi
	$(call gate_edges_tied_run,buffer_write,reorder buffer write)

	! bash scripts/run_gate_edges.sh $(GATE_EDGES_SELFTEST)/missing $(GATE_EDGES_SELFTEST)/missing_run \
	  > $(GATE_EDGES_SELFTEST)/missing.log 2>&1
	grep -q "^FAIL: no RTL at" $(GATE_EDGES_SELFTEST)/missing.log
	@echo "gate edges failed with the data, tag read, table write and reorder buffer write gates tied high, and on missing RTL"
