# ----------------------------------------------------------------------------
# config.mk  ORFS settings of the eco variant
# ----------------------------------------------------------------------------

# The eco variant keeps every setting of release 1.0 and synthesizes the
# patched copy of the sources, which make eco-src writes.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export VERILOG_FILES = $(addprefix $(PSF_ROOT)/build/eco/src/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PSF_ROOT)/design.json))
