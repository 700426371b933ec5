# hand-off views of both levels in $(VIEWS)/LEVEL, included by the Makefile
# after the top's abstract

VIEWS ?= build/views

# Sign-off's extraction is the SPEF that goes out: the folders of the sign-off
# runs of the variants named below (signoff run ... --out).
ENGINE_SIGNOFF ?= build/signoff/ldpc_engine
TOP_SIGNOFF ?= build/signoff/ldpc_decoder

# the run of each level and the commit whose flow built it, for the manifest;
# make signoff builds both levels and writes the views at one commit
ENGINE_RUN ?= ldpc_engine $(ENGINE_VARIANT)
TOP_RUN ?= ldpc_decoder $(TOP_VARIANT)
ENGINE_COMMIT ?= HEAD
TOP_COMMIT ?= HEAD

.PHONY: views

# $(call view,SOURCE,LEVEL/NAME)
view = test -s $(1) || { echo "views: no $(1)" >&2; exit 1; }; \
	cp $(1) $(VIEWS)/$(2) && printf '%s\t%s\n' "$(2)" "$(1)" >> $(VIEWS)/SOURCES && \
	echo "views: $(2) from $(1)"

# $(call same_netlist,FLOW_NETLIST,SIGNOFF_NETLIST)
# The SPEF names the nets of sign-off's own export of the database, so that
# export must be the netlist that goes out, apart from its header comments.
same_netlist = test -s $(2) || { echo "views: no $(2)" >&2; exit 1; }; \
	cmp -s <(grep -v '^//' $(1)) <(grep -v '^//' $(2)) || \
	{ echo "views: $(2) is not $(1): sign-off ran on another database" >&2; exit 1; }

# $(call not_older,VIEW,DATABASE)
not_older = test -s $(1) && test -s $(2) || { echo "views: no $(1) or no $(2)" >&2; exit 1; }; \
	test ! $(1) -ot $(2) || { echo "views: $(1) is older than $(2)" >&2; exit 1; }

# $(call spef_of,SPEF,DESIGN)
spef_of = head -c 4096 $(1) | grep -q '^\*DESIGN "$(2)"' || \
	{ echo "views: $(1) is not an extraction of $(2)" >&2; exit 1; }

# $(call scan_netlist,NETLIST,MODULE)
scan_netlist = test -s $(1) || { echo "views: no $(1)" >&2; exit 1; }; \
	grep -q '^module $(2) ' $(1) && grep -q '^ input \[[0-9]*:0\] scan_in;' $(1) && \
	grep -q ' SDFH' $(1) || { echo "views: $(1) is not $(2) with stitched scan flops" >&2; exit 1; }

views: SHELL := /bin/bash
views:
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/ldpc_engine $(VIEWS)/ldpc_decoder
	: > $(VIEWS)/SOURCES

# checks of the inputs
	@$(call scan_netlist,$(ENGINE_RESULTS)/6_final.v,ldpc_engine)
	@$(call scan_netlist,$(TOP_RESULTS)/6_final.v,ldpc_decoder)
	@$(call same_netlist,$(ENGINE_RESULTS)/6_final.v,$(ENGINE_SIGNOFF)/layout/final.v)
	@$(call same_netlist,$(TOP_RESULTS)/6_final.v,$(TOP_SIGNOFF)/layout/final.v)
	@for view in ldpc_engine.lef ldpc_engine_slow.lib ldpc_engine_typical.lib ldpc_engine_fast.lib; do \
		$(call not_older,$(ENGINE_ABSTRACT_DIR)/$$view,$(ENGINE_RESULTS)/6_final.odb); \
	done
	@for view in ldpc_decoder.lef ldpc_decoder_slow.lib ldpc_decoder_typical.lib ldpc_decoder_fast.lib; do \
		$(call not_older,$(TOP_ABSTRACT_DIR)/$$view,$(TOP_RESULTS)/6_final.odb); \
	done
	@for corner in SS TT FF; do \
		$(call spef_of,$(ENGINE_SIGNOFF)/parasitics/$$corner.spef,ldpc_engine); \
		$(call spef_of,$(TOP_SIGNOFF)/parasitics/$$corner.spef,ldpc_decoder); \
	done

# ldpc_engine
	@$(call view,$(ENGINE_RESULTS)/6_final.gds,ldpc_engine/ldpc_engine.gds)
	@$(call view,$(ENGINE_RESULTS)/6_final.v,ldpc_engine/ldpc_engine.v)
	@$(call view,$(ENGINE_ABSTRACT_DIR)/ldpc_engine.lef,ldpc_engine/ldpc_engine.lef)
	@for corner in slow typical fast; do \
		$(call view,$(ENGINE_ABSTRACT_DIR)/ldpc_engine_$$corner.lib,ldpc_engine/ldpc_engine_$$corner.lib); \
	done
	@for corner in SS TT FF; do \
		$(call view,$(ENGINE_SIGNOFF)/parasitics/$$corner.spef,ldpc_engine/ldpc_engine_$$corner.spef); \
	done
	@for mode in func scan_shift; do \
		$(call view,flow/sdc/ldpc_engine_$$mode.sdc,ldpc_engine/ldpc_engine_$$mode.sdc); \
	done

# ldpc_decoder
	@$(call view,$(TOP_RESULTS)/6_final.gds,ldpc_decoder/ldpc_decoder.gds)
	@$(call view,$(TOP_RESULTS)/6_final.v,ldpc_decoder/ldpc_decoder.v)
	@$(call view,$(TOP_ABSTRACT_DIR)/ldpc_decoder.lef,ldpc_decoder/ldpc_decoder.lef)
	@for corner in slow typical fast; do \
		$(call view,$(TOP_ABSTRACT_DIR)/ldpc_decoder_$$corner.lib,ldpc_decoder/ldpc_decoder_$$corner.lib); \
	done
	@for corner in SS TT FF; do \
		$(call view,$(TOP_SIGNOFF)/parasitics/$$corner.spef,ldpc_decoder/ldpc_decoder_$$corner.spef); \
	done
	@for mode in func scan_shift; do \
		$(call view,flow/sdc/ldpc_decoder_$$mode.sdc,ldpc_decoder/ldpc_decoder_$$mode.sdc); \
	done
	@$(call view,flow/sdc/ldpc_decoder_common.tcl,ldpc_decoder/ldpc_decoder_common.tcl)

	$(PYTHON) scripts/views_manifest.py --views $(VIEWS) \
		--level 'ldpc_engine:$(ENGINE_VARIANT):$(ENGINE_RUN):$(ENGINE_COMMIT)' \
		--level 'ldpc_decoder:$(TOP_VARIANT):$(TOP_RUN):$(TOP_COMMIT)'
