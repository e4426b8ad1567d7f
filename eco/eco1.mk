# ECO 1: TAP STATUS FROM THE FIRST CAPTURE OF A NEW RUN
# A metal-only change on the routed top of release 1.1. The frozen sources
# are copied into the ECO's folder and patched there, the copy is
# synthesized for sign-off's equivalence, and eco/eco1.tcl rewires spare and
# freed cells of the routed top. The partitions are not rebuilt or touched.
ECO1_DIR := $(BUILD)/eca_eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCH := eco/eco1.patch
ECO1_FROZEN := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tests/cases/*)) designs/eca.json
ECO1_RTL = $(shell tclsh $(FLOW_DIR)/rtl_files.tcl $(ECO1_SRC)/rtl eca)
ECO1_ENV = $(eca_BACK_ENV) RESULTS=$(ECO1_DIR)

$(ECO1_DIR)/logs:
	mkdir -p $@

# SOURCES
# The bench's design description points at the copy.
$(ECO1_DIR)/src.stamp: FORCE | $(ECO1_DIR)/logs
	@$(FLOW_DIR)/stamp.sh $@ "" $(ECO1_PATCH) $(ECO1_FROZEN)

$(ECO1_SRC)/designs/eca.json: $(ECO1_DIR)/src.stamp
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb tests designs $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch -s < $(ECO1_PATCH)
	sed -i -e 's#"rtl/#"$(ECO1_SRC)/rtl/#' -e 's#"tb/#"$(ECO1_SRC)/tb/#' -e 's#"tests/#"$(ECO1_SRC)/tests/#' $@

# SYNTHESIS OF THE PATCHED COPY
# The same script and settings as the top's own synthesis
$(ECO1_DIR)/1_synth.stamp: $(ECO1_SRC)/designs/eca.json FORCE
	@$(FLOW_DIR)/stamp.sh $@ "$(YOSYS_VERSION) $(eca_BLACKBOXES) $(eca_PARSE_SRAMS) $(STD_LIB_slow) \
	  $(CLOCK_PERIOD_NS) $(PORT_DRIVER) $(PORT_LOAD_PF)" $(FLOW_DIR)/synth.tcl $(ECO1_RTL)

$(ECO1_DIR)/1_synth.v: $(ECO1_DIR)/1_synth.stamp
	$(eca_ENV) RESULTS=$(ECO1_DIR) PARAMS="$(eca_PARAMS)" BLACKBOXES="$(eca_BLACKBOXES)" RTL_FILES="$(ECO1_RTL)" \
	  PARSE_LIBS="$(foreach m,$(eca_PARSE_SRAMS),$(call SRAM_LIB_slow,$(m)))" MACRO_LIBS="$(eca_SRAM_LIBS_slow)" \
	  CLOCK_PERIOD_NS=$(CLOCK_PERIOD_NS) PORT_DRIVER=$(PORT_DRIVER) PORT_LOAD_PF=$(PORT_LOAD_PF) \
	  yosys -q -l $(ECO1_DIR)/logs/1_synth.log -c $(FLOW_DIR)/synth.tcl

# ECO ON THE ROUTED TOP
$(ECO1_DIR)/5_4_eco1.stamp: $(eca_DIR)/6_final.odb FORCE | $(ECO1_DIR)/logs
	@$(FLOW_DIR)/stamp.sh $@ "$(OPENROAD_VERSION)" eco/eco1.tcl $(eca_BACK_INPUTS) $<

$(ECO1_DIR)/5_4_eco1.odb: $(ECO1_DIR)/5_4_eco1.stamp
	$(ECO1_ENV) ECO_START=$(eca_DIR)/6_final.odb timeout $(DETAIL_ROUTE_LIMIT) $(eca_OPENROAD) \
	  -log $(ECO1_DIR)/logs/5_4_eco1.log eco/eco1.tcl

$(ECO1_DIR)/6_final.stamp: $(ECO1_DIR)/5_4_eco1.odb FORCE
	@$(FLOW_DIR)/stamp.sh $@ "$(OPENROAD_VERSION)" $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/final.tcl $(eca_BACK_INPUTS) $<

$(ECO1_DIR)/6_final.odb: $(ECO1_DIR)/6_final.stamp
	$(ECO1_ENV) EXTRACT_INPUT=5_4_eco1 $(eca_OPENROAD) -log $(ECO1_DIR)/logs/6_extract.log $(FLOW_DIR)/extract.tcl
	$(ECO1_ENV) FINAL_INPUT=5_4_eco1 $(eca_OPENROAD) -log $(ECO1_DIR)/logs/6_final.log $(FLOW_DIR)/final.tcl
	cp $(eca_DIR)/scan_chains.txt $(ECO1_DIR)/scan_chains.txt

$(ECO1_DIR)/6_final.def: $(ECO1_DIR)/6_final.odb

$(ECO1_DIR)/6_final_gds.stamp: $(ECO1_DIR)/6_final.def $(eca_GDS) FORCE
	@$(FLOW_DIR)/stamp.sh $@ "$(KLAYOUT_TECH) $(KLAYOUT_MAP)" $(FLOW_DIR)/stream.py $< $(STD_GDS) $(eca_GDS) $(eca_MACRO_LEFS)

$(ECO1_DIR)/6_final.gds: $(ECO1_DIR)/6_final_gds.stamp
	klayout -b -zz -r $(FLOW_DIR)/stream.py -rd tech=$(KLAYOUT_TECH) -rd layer_map=$(KLAYOUT_MAP) \
	  -rd def_file=$(ECO1_DIR)/6_final.def -rd top=eca -rd output=$@ \
	  -rd lefs="$(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(eca_MACRO_LEFS)" \
	  -rd gds="$(STD_GDS) $(eca_GDS)" > $(ECO1_DIR)/logs/6_stream.log 2>&1 || { tail $(ECO1_DIR)/logs/6_stream.log; false; }

$(ECO1_DIR)/final_image.stamp: $(ECO1_DIR)/6_final.odb FORCE
	@$(FLOW_DIR)/stamp.sh $@ "$(OPENROAD_VERSION) $(eca_IMAGE_WIDTH)" $(FLOW_DIR)/image.tcl $<

runs/eca_eco1_final.png: $(ECO1_DIR)/final_image.stamp
	IMAGE_ODB=$(ECO1_DIR)/6_final.odb IMAGE_PNG=$@ IMAGE_WIDTH=$(eca_IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(eca_OPENROAD) -log $(ECO1_DIR)/logs/final_image.log $(FLOW_DIR)/image.tcl

.PHONY: eco1-src synth-eca_eco1 eco-eca_eco1 final-eca_eco1 gds-eca_eco1
eco1-src: $(ECO1_SRC)/designs/eca.json
synth-eca_eco1: $(ECO1_DIR)/1_synth.v
eco-eca_eco1: $(ECO1_DIR)/5_4_eco1.odb
final-eca_eco1: $(ECO1_DIR)/6_final.odb
gds-eca_eco1: $(ECO1_DIR)/6_final.gds runs/eca_eco1_final.png synth-eca_eco1

# RELEASE 1.1 UNDER THE ECO
# eco/release_1_1.sha256 holds the hashes of the release build's partition
# views and top database, and eco/release_1_1_gds.digest the digests of both
# GDS without their dates, written by `make eco1-release-hashes
# ECO1_RELEASE_BUILD=<release build>`. check-eco1-release fails unless the
# partition that the ECO's top instantiates and the ECO's start are exactly
# release 1.1's files. check-eco1-rebuild compares a build from the frozen
# sources (ECO1_REBUILD) with release 1.1: every database and view byte for
# byte, the GDS but for the dates that the streamer writes. The bad inputs
# flip one hash and one byte of a GDS's geometry.
ECO1_HASHED := eca_port/6_final.odb eca_port/6_final.gds eca_port/eca_port.lef eca_port/eca_port_slow.lib \
  eca_port/eca_port_typ.lib eca_port/eca_port_fast.lib eca/6_final.odb
ECO1_GDS := eca_port/6_final.gds eca/6_final.gds
ECO1_REBUILD ?= $(BUILD)

.PHONY: eco1-release-hashes check-eco1-release check-eco1-release-bad check-eco1-rebuild check-eco1-rebuild-bad
eco1-release-hashes:
	cd $(ECO1_RELEASE_BUILD) && sha256sum $(ECO1_HASHED) > $(abspath eco/release_1_1.sha256)
	cd $(ECO1_RELEASE_BUILD) && python3 $(abspath eco/gds_digest.py) $(ECO1_GDS) > $(abspath eco/release_1_1_gds.digest)

check-eco1-release:
	cd $(BUILD) && sha256sum --strict -c $(abspath eco/release_1_1.sha256)

check-eco1-release-bad:
	mkdir -p $(ECO1_DIR)
	awk 'NR == 1 { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print $$1 "  " $$2 }' \
	  eco/release_1_1.sha256 > $(ECO1_DIR)/release_1_1_bad.sha256
	! (cd $(BUILD) && sha256sum --strict -c $(abspath $(ECO1_DIR))/release_1_1_bad.sha256)

check-eco1-rebuild:
	cd $(ECO1_REBUILD) && grep -v ' eca_port/6_final.gds$$' $(abspath eco/release_1_1.sha256) | sha256sum --strict -c -
	cd $(ECO1_REBUILD) && python3 $(abspath eco/gds_digest.py) $(ECO1_GDS) | cmp - $(abspath eco/release_1_1_gds.digest)

check-eco1-rebuild-bad:
	mkdir -p $(ECO1_DIR)/bad_gds/eca_port $(ECO1_DIR)/bad_gds/eca
	cp $(BUILD)/eca/6_final.gds $(ECO1_DIR)/bad_gds/eca/6_final.gds
	cp $(BUILD)/eca_port/6_final.gds $(ECO1_DIR)/bad_gds/eca_port/6_final.gds
	python3 -c "import sys; f = open(sys.argv[1], 'r+b'); f.seek(20000000); byte = f.read(1); f.seek(20000000); \
	  f.write(bytes([byte[0] ^ 1]))" $(ECO1_DIR)/bad_gds/eca_port/6_final.gds
	cd $(ECO1_DIR)/bad_gds && python3 $(abspath eco/gds_digest.py) $(ECO1_GDS) > digest.txt
	! cmp -s $(ECO1_DIR)/bad_gds/digest.txt eco/release_1_1_gds.digest
