# ============================================================================
# config.mk : flow settings of the saturation count ECO
# ============================================================================

# The frozen settings, with the patched copy of the RTL
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../../flow/config.mk

ECO_SOURCE_DIR        := $(REPO_DIR)/build/eco/saturation
export VERILOG_FILES   = $(ECO_SOURCE_DIR)/rtl/embarras_lin_pkg.sv \
                         $(filter-out %/embarras_lin_pkg.sv,$(sort $(wildcard $(ECO_SOURCE_DIR)/rtl/*.sv)))
