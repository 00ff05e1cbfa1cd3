# Reference model: library, trace driver, DPI entry and the model's own checks

BUILD ?= build
REF_DIR := $(BUILD)/ref
REF_CXX ?= g++
REF_CXXFLAGS := -std=c++17 -O2 -g -fPIC -Wall -Wextra -Wshadow -Werror
REF_SOURCES := model/ref/hs_ref_format.cc model/ref/hs_ref_model.cc
REF_OBJECTS := $(patsubst model/ref/%.cc,$(REF_DIR)/%.o,$(REF_SOURCES))
REF_LIB := $(REF_DIR)/libhs_ref.a
REF_CLI := $(REF_DIR)/hs_ref_cli
REF_DPI_SOURCE := model/ref/hs_ref_dpi.cc
REF_DPI_PACKAGE := model/ref/hs_ref_dpi.sv
REF_INCLUDE := model/ref

# svdpi.h comes with Verilator
REF_SVDPI_DIR = $(shell verilator --getenv VERILATOR_ROOT 2>/dev/null)/include/vltstd

.PHONY: ref ref-check ref-clean ref-inputs
REF_STRESS := $(REF_DIR)/hs_ref_stress

ref: ref-inputs
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(REF_LIB) $(REF_CLI) $(REF_STRESS) \
	  $(REF_DIR)/hs_ref_dpi.o

# Outputs are dropped whenever the content of an input changes, since an
# edit within the same second as the last build would not show in the dates.
REF_INPUTS = $(sort $(wildcard model/ref/*.cc model/ref/*.h model/ref/*.sv mk/ref.mk)) rtl/common/hs_pkg.sv \
  rtl/common/hs_ecc_pkg.sv
ref-inputs:
	@mkdir -p $(REF_DIR)
	@sha256sum $(REF_INPUTS) > $(REF_DIR)/inputs.sum.new
	@if ! cmp -s $(REF_DIR)/inputs.sum.new $(REF_DIR)/inputs.sum; then \
	  rm -rf $(REF_DIR)/*.o $(REF_DIR)/*.a $(REF_CLI) $(REF_STRESS) $(REF_DIR)/check; \
	  mv $(REF_DIR)/inputs.sum.new $(REF_DIR)/inputs.sum; \
	else rm -f $(REF_DIR)/inputs.sum.new; fi

test-sim: ref-check

$(REF_DIR)/%.o: model/ref/%.cc
	@mkdir -p $(REF_DIR)
	$(REF_CXX) $(REF_CXXFLAGS) -MMD -MP -c $< -o $@

$(REF_LIB): $(REF_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(REF_CLI): $(REF_DIR)/hs_ref_cli.o $(REF_LIB)
	$(REF_CXX) $(REF_CXXFLAGS) $^ -o $@

$(REF_STRESS): $(REF_DIR)/hs_ref_stress.o $(REF_LIB)
	$(REF_CXX) $(REF_CXXFLAGS) $^ -o $@

$(REF_DIR)/hs_ref_dpi.o: $(REF_DPI_SOURCE)
	@mkdir -p $(REF_DIR)
	@test -f $(REF_SVDPI_DIR)/svdpi.h || { echo "svdpi.h not found, Verilator is needed"; exit 1; }
	$(REF_CXX) $(REF_CXXFLAGS) -I$(REF_SVDPI_DIR) -MMD -MP -c $< -o $@

# the model against hs_pkg, hs_ecc_pkg and its own DPI entry
REF_CHECK_SV := rtl/common/hs_pkg.sv rtl/common/hs_ecc_pkg.sv $(REF_DPI_PACKAGE) model/ref/hs_ref_check.sv
REF_CHECK_CC := model/ref/hs_ref_check.cc $(REF_DPI_SOURCE)
REF_CHECK_BIN := $(REF_DIR)/check/Vhs_ref_check

$(REF_CHECK_BIN): $(REF_CHECK_SV) $(REF_CHECK_CC) $(REF_LIB) model/ref/hs_ref.h
	@mkdir -p $(REF_DIR)/check
	rm -f $@
	verilator --binary -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module hs_ref_check -Mdir $(REF_DIR)/check \
	  -CFLAGS "-std=c++17 -I$(CURDIR)/$(REF_INCLUDE)" -LDFLAGS $(CURDIR)/$(REF_LIB) \
	  $(REF_CHECK_SV) $(REF_CHECK_CC) > $(REF_DIR)/check/build.log 2>&1 || { cat $(REF_DIR)/check/build.log; exit 1; }

ref-check: ref
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(REF_CHECK_BIN)
	$(REF_CHECK_BIN)
	$(REF_STRESS) 1500 0 1
	$(REF_STRESS) 1500 1 2
	$(REF_STRESS) 1500 2 3

ref-clean:
	rm -rf $(REF_DIR)

-include $(wildcard $(REF_DIR)/*.d)
