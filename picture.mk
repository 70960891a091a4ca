# ----------------------------------------------------------------------------
# picture.mk
# Layout picture with cells coloured by unit
# ----------------------------------------------------------------------------

# Release 1.1's layout, or a grade's own (make g1250-picture)
ifneq ($(GRADE),)
PICTURE_DB    ?= $(FLOW_RESULTS)/6_final.odb
PICTURE       ?= doc/layout_$(GRADE).png
PICTURE_FLAGS := -rd counter_title="Frame counters"
else
PICTURE_DB    ?= $(ECO_RESULTS)/6_final.odb
PICTURE       ?= doc/layout.png
endif
PICTURE_DIR   ?= $(BUILD)/picture
PICTURE_BOXES := $(PICTURE_DIR)/unit_boxes.txt

.PHONY: picture

picture: $(PICTURE_DB)
	@mkdir -p $(PICTURE_DIR)
	UNIT_DB=$(PICTURE_DB) UNIT_BOXES=$(PICTURE_BOXES) $(LAYOUT_SCRIPT) flow/unit_boxes.tcl \
	    > $(PICTURE_DIR)/unit_boxes.log 2>&1 || { tail -5 $(PICTURE_DIR)/unit_boxes.log; exit 1; }
	tail -1 $(PICTURE_DIR)/unit_boxes.log
	klayout -zz -r flow/picture.py -rd boxes=$(PICTURE_BOXES) -rd out=$(PICTURE) \
	    -rd width=900 -rd height=600 -rd table=$(PICTURE_DIR)/units.txt $(PICTURE_FLAGS)
