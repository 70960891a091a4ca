# ----------------------------------------------------------------------------
# layout_records.mk
# Release layouts held to their committed digests
# ----------------------------------------------------------------------------

.PHONY: check-layout-records check-layout-records-fault write-layout-records

# ----------------------------------------------------------------------------
# Releases and their routed views
# ----------------------------------------------------------------------------

# One line a release: its number and the folder of its routed DEF, netlist
# and GDS in the build. Its record is layouts/records/release_N_M.txt.
# Release 1.4's record stays in that folder, but its layout is built only at
# the commit that made it.
RECORD_RELEASES += 1.0:final
RECORD_RELEASES += 1.1:eco/final
RECORD_RELEASES += 1.2:grade_1250/final
RECORD_RELEASES += 1.3:grade_1125/final
RECORD_RELEASES += 2.0:grade_t5/final
RECORD_RELEASES += 1.5:grade_r15/final
RECORD_RELEASES += 2.1:grade_t21/final

LAYOUT_RECORDS := layouts/records
RECORD_BUILD   ?= build
PYTHON_EXE     ?= python3
LAYOUT_RECORD   = $(PYTHON_EXE) scripts/layout_records.py --top $(TOP)

record_folder = $(patsubst $(1):%,%,$(filter $(1):%,$(RECORD_RELEASES)))

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

# A record takes about 4 minutes, most of it in merging the GDS layers, so
# make -j2 write-layout-records writes two at a time.
write-layout-records: $(foreach release,$(RECORD_RELEASES),write-layout-record-$(word 1,$(subst :, ,$(release))))

write-layout-record-%:
	@test -n "$(call record_folder,$*)" || { echo "Layout records: no release $* in RECORD_RELEASES"; exit 1; }
	$(LAYOUT_RECORD) write --records $(LAYOUT_RECORDS) --build $(RECORD_BUILD) --target $@ \
	    $*:$(call record_folder,$*)

check-layout-records:
	$(LAYOUT_RECORD) check --records $(LAYOUT_RECORDS) --build $(RECORD_BUILD) $(RECORD_RELEASES)

# ----------------------------------------------------------------------------
# Broken inputs
# ----------------------------------------------------------------------------

# Copies of one release's views, each with one fault and links to the other
# views, must fail the check for that fault: a DEF with one byte changed, a
# GDS with one box of M7 moved, a folder without the netlist and a record cut
# short. A GDS with the same box cut in two keeps its geometry and must pass.
FAULT_RELEASE := 1.3
FAULT_VIEWS    = $(abspath $(RECORD_BUILD)/$(call record_folder,$(FAULT_RELEASE)))
FAULT_RECORD   = release_$(subst .,_,$(FAULT_RELEASE)).txt
RECORD_FAULTS := $(BUILD)/verify/faults/layout_records

# fault_views FOLDER, VIEWS: links to the release's views in FOLDER
fault_views = mkdir -p $(RECORD_FAULTS)/$(1) && \
              $(foreach view,$(2),ln -sf $(FAULT_VIEWS)/$(TOP).$(view) $(RECORD_FAULTS)/$(1)/;) true

check-layout-records-fault:
	rm -rf $(RECORD_FAULTS)
	@mkdir -p $(RECORD_FAULTS)

	$(call fault_views,def_byte,v gds)
	python3 tests/faults/change_byte.py $(FAULT_VIEWS)/$(TOP).def $(RECORD_FAULTS)/def_byte/$(TOP).def
	! $(LAYOUT_RECORD) check --records $(LAYOUT_RECORDS) --build $(RECORD_FAULTS) $(FAULT_RELEASE):def_byte \
	    > $(RECORD_FAULTS)/def_byte.log
	grep "^Layout records: release $(FAULT_RELEASE) $(TOP).def: sha256 .* differs from the record's" \
	    $(RECORD_FAULTS)/def_byte.log

	$(call fault_views,moved_box,def v)
	$(PYTHON_EXE) tests/faults/edit_gds_shape.py move $(FAULT_VIEWS)/$(TOP).gds $(RECORD_FAULTS)/moved_box/$(TOP).gds \
	    --layer 70/0 --shift 0.1
	! $(LAYOUT_RECORD) check --records $(LAYOUT_RECORDS) --build $(RECORD_FAULTS) $(FAULT_RELEASE):moved_box \
	    > $(RECORD_FAULTS)/moved_box.log
	grep "^Layout records: release $(FAULT_RELEASE) $(TOP).gds: layer 70/0 differs from the record" \
	    $(RECORD_FAULTS)/moved_box.log
	grep "^Layout records FAILED: 1 differences" $(RECORD_FAULTS)/moved_box.log

	$(call fault_views,split_box,def v)
	$(PYTHON_EXE) tests/faults/edit_gds_shape.py split $(FAULT_VIEWS)/$(TOP).gds $(RECORD_FAULTS)/split_box/$(TOP).gds \
	    --layer 70/0
	$(LAYOUT_RECORD) check --records $(LAYOUT_RECORDS) --build $(RECORD_FAULTS) $(FAULT_RELEASE):split_box \
	    > $(RECORD_FAULTS)/split_box.log
	grep "^Layout records: release $(FAULT_RELEASE) $(TOP).gds: layer 70/0 equals the record in its merged shapes" \
	    $(RECORD_FAULTS)/split_box.log

	$(call fault_views,no_netlist,def gds)
	! $(LAYOUT_RECORD) check --records $(LAYOUT_RECORDS) --build $(RECORD_FAULTS) $(FAULT_RELEASE):no_netlist \
	    > $(RECORD_FAULTS)/no_netlist.log
	grep "^Layout records: release $(FAULT_RELEASE) $(TOP).v is missing" $(RECORD_FAULTS)/no_netlist.log

	@mkdir -p $(RECORD_FAULTS)/records
	head -c 600 $(LAYOUT_RECORDS)/$(FAULT_RECORD) > $(RECORD_FAULTS)/records/$(FAULT_RECORD)
	! $(LAYOUT_RECORD) check --records $(RECORD_FAULTS)/records --build $(RECORD_BUILD) \
	    $(FAULT_RELEASE):$(call record_folder,$(FAULT_RELEASE)) > $(RECORD_FAULTS)/short_record.log
	grep "^Layout records: release $(FAULT_RELEASE) record .* line [0-9]* is not a record line" \
	    $(RECORD_FAULTS)/short_record.log
