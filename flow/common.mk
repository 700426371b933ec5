FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
OPENROAD ?= openroad
PYTHON ?= python3

PLATFORM_SOURCE := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := $(CURDIR)/build/platform/asap7
PLATFORM_STAMP := build/platform/asap7/COPY_OF

# The platform's config.mk assigns DONT_USE_CELLS outright, so the list only
# holds when it is given on make's command line. DFFHQx4 has no scan twin.
# RVT is loaded for the clock gate wrapper's ICGx1_ASAP7_75t_R alone, so the
# rest of RVT is barred to keep the logic in LVT.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

# $(call orfs,LEVEL,VARIANT,TARGETS)
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) \
	FLOW_VARIANT=$(2) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	PROJECT_DIR=$(CURDIR) \
	NUM_CORES=$(NUM_CORES) \
	'DONT_USE_CELLS=$(DONT_USE_CELLS)' \
	$(3)

# $(call results,LEVEL,VARIANT)
results = build/$(1)/results/asap7/$(1)/$(2)
logs = build/$(1)/logs/asap7/$(1)/$(2)
reports = build/$(1)/reports/asap7/$(1)/$(2)

CHECK_LAYOUT = $(PYTHON) scripts/check_layout_targets.py

# $(call status,LEVEL,TEXT) appends one line to the level's status file
status = mkdir -p build/$(1) && echo "$$(date -u '+%Y-%m-%d %H:%M') $(2)" >> build/$(1)/STATUS.txt
