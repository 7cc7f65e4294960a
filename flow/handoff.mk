# Every input is a variable, so that another database can be handed off:
# make handoff-athi_ll HANDOFF_TOP_DB=... HANDOFF_TOP_GDS=...
HANDOFF_HOME     ?= $(PROJECT_DIR)/build/handoff
HANDOFF_WORK     ?= $(PROJECT_DIR)/build/handoff_work
HANDOFF_THREADS  ?= 2
# 1 lets a database without detailed wires through, for a trial on a stand-in; the manifest says so
HANDOFF_UNROUTED ?= 0

HANDOFF_PORT_DIR     ?= $(PROJECT_DIR)/build/athi_port/results/asap7/athi_port/base
HANDOFF_PORT_DB      ?= $(HANDOFF_PORT_DIR)/6_final.odb
HANDOFF_PORT_GDS     ?= $(HANDOFF_PORT_DIR)/6_final.gds
HANDOFF_PORT_LEF     ?= $(HANDOFF_PORT_DIR)/athi_port.lef
# CORNER stands for slow, typical and fast
HANDOFF_PORT_LIB     ?= $(HANDOFF_PORT_DIR)/athi_port_CORNER.lib
HANDOFF_PORT_SIGNOFF ?= $(PROJECT_DIR)/build/signoff/athi_port

HANDOFF_TOP_DIR     ?= $(PROJECT_DIR)/build/athi_ll/results/asap7/athi_ll/base
HANDOFF_TOP_DB      ?= $(HANDOFF_TOP_DIR)/6_final.odb
HANDOFF_TOP_GDS     ?= $(HANDOFF_TOP_DIR)/6_final.gds
HANDOFF_TOP_SIGNOFF ?= $(PROJECT_DIR)/build/signoff/athi_ll

# sources whose change since the database was built the manifest lists
handoff_port_inputs = rtl/common rtl/port rtl/models constraints/athi_port.sdc flow/athi_port flow/flow.mk $(wildcard flow/*.tcl)
handoff_top_inputs  = rtl/common rtl/top rtl/models constraints/athi_ll.sdc flow/athi_ll flow/flow.mk $(wildcard flow/*.tcl)

# LVT and SLVT cell libraries of one corner (SS, TT or FF) and the register file's view, which has typical timing
# at every corner
handoff_nldm  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
handoff_cells = $(filter-out %_FAKE.lib,$(sort $(wildcard $(handoff_nldm)/asap7sc7p5t_*_LVT_$(1)_nldm_*.lib*) \
	$(wildcard $(handoff_nldm)/asap7sc7p5t_*_SLVT_$(1)_nldm_*.lib*))) $(handoff_nldm)/fakeregfile_128x64.lib
handoff_tag = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))
handoff_port_lib = $(subst CORNER,$(1),$(HANDOFF_PORT_LIB))
handoff_port_libs = $(foreach corner,slow typical fast,$(call handoff_port_lib,$(corner)))
handoff_libs = HANDOFF_LIBS_SLOW="$(call handoff_cells,SS) $(2)" HANDOFF_LIBS_TYPICAL="$(call handoff_cells,TT) $(3)" \
	HANDOFF_LIBS_FAST="$(call handoff_cells,FF) $(4)"

# fails, after naming every one, if an input is missing
handoff_need = missing=0; for file in $(1); do \
	test -s $$file || { echo "ERROR: hand-off input $$file is missing"; missing=1; }; done; test $$missing = 0

# one OpenROAD session, $(3) with the environment $(4); its log stays in the level's work folder
handoff_session = env $(4) FLOW_HOME=$(FLOW_HOME) /usr/bin/time -f "$(2): %e s, %M kB" \
	openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) $(PROJECT_DIR)/flow/handoff/$(3) \
	> $(HANDOFF_WORK)/$(1)/$(2).log 2>&1 || { tail -n 30 $(HANDOFF_WORK)/$(1)/$(2).log; exit 1; }; \
	tail -n 1 $(HANDOFF_WORK)/$(1)/$(2).log

handoff_record = printf '%s\t%s\n' $(1) "$(2)" >> $(HANDOFF_WORK)/$(LEVEL).records
handoff_file   = printf 'file\t%s\t%s\n' $(1) "$(2)" >> $(HANDOFF_WORK)/$(LEVEL).records

# steps common to both levels
# Parasitics come from a sign-off run of the same database where there is one. Its SPEF files, like the platform's
# extraction rules, hold one RC corner, so the three corners' files are the same.
define handoff_level
	@$(call handoff_need,$(DATABASE) $(GDS) $(NEEDED))
	@mkdir -p $(HANDOFF_HOME) $(HANDOFF_WORK)/$(LEVEL)
	@rm -f $(HANDOFF_HOME)/MANIFEST $(HANDOFF_HOME)/$(LEVEL).* $(HANDOFF_HOME)/$(LEVEL)_* $(HANDOFF_WORK)/$(LEVEL).records
	@rm -f $(HANDOFF_WORK)/$(LEVEL)/*

	@$(call handoff_record,level,$(LEVEL))
	@$(call handoff_record,database,$(DATABASE))
	@$(call handoff_record,signoff,$(SIGNOFF))
	@$(call handoff_record,inputs,$(INPUTS))
	@cp $(DATABASE) $(HANDOFF_HOME)/$(LEVEL).odb
	@$(call handoff_file,$(LEVEL).odb,copy of the database)
	@test $(GDS) -nt $(DATABASE) || { echo "ERROR: $(GDS) is older than $(DATABASE)"; exit 1; }
	@cp $(GDS) $(HANDOFF_HOME)/$(LEVEL).gds
	@$(call handoff_file,$(LEVEL).gds,copy of $(GDS)$(comma) written by the flow from the database)

	@signoff=$(SIGNOFF); \
	if [ -n "$$signoff" ] && [ -s $$signoff/report.json ] && cmp -s $$signoff/layout/final.odb $(DATABASE) && \
		[ -s $$signoff/parasitics/SS.spef ] && [ -s $$signoff/parasitics/TT.spef ] && [ -s $$signoff/parasitics/FF.spef ]; \
	then \
		spef=""; \
	else \
		spef=$(HANDOFF_WORK)/$(LEVEL)/extracted.spef; \
	fi; \
	$(call handoff_session,$(LEVEL),extract,extract.tcl,HANDOFF_DB=$(DATABASE) HANDOFF_LIBS="$(call handoff_cells,SS) $(SLOW_LIB)" \
		HANDOFF_NETLIST=$(HANDOFF_HOME)/$(LEVEL).v HANDOFF_SPEF=$$spef HANDOFF_LEF=$(WRITE_LEF) HANDOFF_UNROUTED=$(HANDOFF_UNROUTED)); \
	$(call handoff_record,routed,$$(grep '^routed: ' $(HANDOFF_WORK)/$(LEVEL)/extract.log | cut -c9-)); \
	$(call handoff_file,$(LEVEL).v,written from the database by flow/handoff/extract.tcl (tap$(comma) fill and decap cells left out)); \
	for pair in slow:SS typical:TT fast:FF; do \
		if [ -z "$$spef" ]; then \
			cp $$signoff/parasitics/$${pair#*:}.spef $(HANDOFF_HOME)/$(LEVEL)_$${pair%:*}.spef || exit 1; \
			$(call handoff_file,$(LEVEL)_$${pair%:*}.spef,copy of $$signoff/parasitics/$${pair#*:}.spef); \
		else \
			cp $$spef $(HANDOFF_HOME)/$(LEVEL)_$${pair%:*}.spef || exit 1; \
			$(call handoff_file,$(LEVEL)_$${pair%:*}.spef,written from the database by flow/handoff/extract.tcl); \
		fi; \
	done; \
	if [ -z "$$spef" ]; then \
		$(call handoff_record,parasitics,taken from the sign-off run in $$signoff$(comma) which read this database.); \
	else \
		how=$$(grep '^parasitics: ' $(HANDOFF_WORK)/$(LEVEL)/extract.log | cut -c13-); \
		$(call handoff_record,parasitics,$$how. No sign-off run of this database was found in $(or $(SIGNOFF),(none)).); \
	fi

	@for mode in func shift; do \
		$(call handoff_session,$(LEVEL),sdc_$$mode,constraints.tcl,HANDOFF_DB=$(DATABASE) $(LIBRARIES) \
			HANDOFF_SPEF=$(HANDOFF_HOME)/$(LEVEL)_CORNER.spef HANDOFF_SDC=$(SDC) HANDOFF_MODE=$$mode \
			HANDOFF_OUT=$(HANDOFF_HOME)/$(LEVEL)_$$mode.sdc); \
		$(call handoff_file,$(LEVEL)_$$mode.sdc,$(SDC) in mode $$mode$(comma) written by flow/handoff/constraints.tcl with every corner's parasitics); \
	done
endef

comma := ,

.PHONY: handoff handoff-athi_port handoff-athi_ll handoff-manifest
# every input of both levels is looked for before anything is written
handoff:
	@$(call handoff_need,$(HANDOFF_PORT_DB) $(HANDOFF_PORT_GDS) $(HANDOFF_PORT_LEF) $(handoff_port_libs) $(HANDOFF_TOP_DB) $(HANDOFF_TOP_GDS))
	@rm -rf $(HANDOFF_HOME) $(HANDOFF_WORK)
	@$(MAKE) --no-print-directory handoff-athi_port
	@$(MAKE) --no-print-directory handoff-athi_ll

# The partition's LEF and Liberty come from flow/write_abstract.tcl, one corner a session, and must be newer than
# its database.
handoff-athi_port: LEVEL = athi_port
handoff-athi_port: DATABASE = $(HANDOFF_PORT_DB)
handoff-athi_port: GDS = $(HANDOFF_PORT_GDS)
handoff-athi_port: NEEDED = $(HANDOFF_PORT_LEF) $(handoff_port_libs)
handoff-athi_port: SIGNOFF = $(HANDOFF_PORT_SIGNOFF)
handoff-athi_port: INPUTS = $(handoff_port_inputs)
handoff-athi_port: SDC = $(PROJECT_DIR)/constraints/athi_port.sdc
handoff-athi_port: SLOW_LIB =
handoff-athi_port: WRITE_LEF =
handoff-athi_port: LIBRARIES = $(call handoff_libs)
handoff-athi_port:
	$(handoff_level)
	@for view in $(HANDOFF_PORT_LEF) $(handoff_port_libs); do \
		test $$view -nt $(DATABASE) || { echo "ERROR: $$view is older than $(DATABASE)"; exit 1; }; \
	done
	@cp $(HANDOFF_PORT_LEF) $(HANDOFF_HOME)/athi_port.lef
	@$(call handoff_file,athi_port.lef,copy of $(HANDOFF_PORT_LEF)$(comma) written by flow/write_abstract.tcl)
	@$(foreach corner,slow typical fast,cp $(call handoff_port_lib,$(corner)) $(HANDOFF_HOME)/athi_port_$(corner).lib || exit 1; \
		$(call handoff_file,athi_port_$(corner).lib,copy of $(call handoff_port_lib,$(corner))$(comma) written by flow/write_abstract.tcl);)
	@$(MAKE) --no-print-directory handoff-manifest

# The top's views of the partition are the ones handed off with it, and its own Liberty is written one corner a
# session, from the flow's constraints without their driving cells, as the partition's is.
handoff-athi_ll: LEVEL = athi_ll
handoff-athi_ll: DATABASE = $(HANDOFF_TOP_DB)
handoff-athi_ll: GDS = $(HANDOFF_TOP_GDS)
handoff-athi_ll: NEEDED = $(handoff_port_libs)
handoff-athi_ll: SIGNOFF = $(HANDOFF_TOP_SIGNOFF)
handoff-athi_ll: INPUTS = $(handoff_top_inputs)
handoff-athi_ll: SDC = $(PROJECT_DIR)/constraints/athi_ll.sdc
handoff-athi_ll: SLOW_LIB = $(call handoff_port_lib,slow)
handoff-athi_ll: WRITE_LEF = $(HANDOFF_HOME)/athi_ll.lef
handoff-athi_ll: LIBRARIES = $(call handoff_libs,,$(call handoff_port_lib,slow),$(call handoff_port_lib,typical),$(call handoff_port_lib,fast))
handoff-athi_ll:
	$(handoff_level)
	@$(call handoff_file,athi_ll.lef,written from the database by flow/handoff/extract.tcl (write_abstract_lef))
	@$(foreach corner,slow typical fast,\
		$(call handoff_session,athi_ll,lib_$(corner),timing_model.tcl,HANDOFF_DB=$(DATABASE) \
			HANDOFF_LIBS="$(call handoff_cells,$(call handoff_tag,$(corner))) $(call handoff_port_lib,$(corner))" \
			HANDOFF_SPEF=$(HANDOFF_HOME)/athi_ll_$(corner).spef HANDOFF_SDC=$(SDC) HANDOFF_CORNER=$(corner) \
			HANDOFF_OUT=$(HANDOFF_HOME)/athi_ll_$(corner).lib); \
		$(call handoff_file,athi_ll_$(corner).lib,written from the database by flow/handoff/timing_model.tcl at the $(corner) corner);)
	@$(MAKE) --no-print-directory handoff-manifest

handoff-manifest:
	@python3 $(PROJECT_DIR)/flow/handoff/manifest.py --project $(PROJECT_DIR) --home $(HANDOFF_HOME) \
		$(wildcard $(HANDOFF_WORK)/*.records)
