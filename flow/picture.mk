# Labelled layout picture for the README, from the routed DEF of a results folder.
# runs/layout_labelled.png is a copy of its output.
PICTURE_RESULTS ?= $(RESULTS)
PICTURE_LAYOUT_DEF ?= $(PICTURE_RESULTS)/6_final.def
PICTURE_LAYOUT_DIR ?= $(BUILD)/picture_layout
PICTURE_COMMIT = $(shell git rev-parse --short HEAD 2>/dev/null || echo "no commit")
# Layouts are named by their path in the checkout, also when given through build/'s link target
picture_path = $(patsubst $(realpath build)/%,build/%,$(patsubst $(CURDIR)/%,%,$(abspath $(1))))

# The final DEF has no routing obstructions, so the M7 bands come from the floorplan DEF of the same
# run. Set it empty for a DEF that keeps its obstructions.
PICTURE_BANDS_DEF ?= $(PICTURE_RESULTS)/2_floorplan.def

.PHONY: picture-layout

# The DEFs are read as they are and are not prerequisites, so that drawing never starts the flow.
picture-layout:
	test -f $(PICTURE_LAYOUT_DEF) || { echo "$(PICTURE_LAYOUT_DEF) is missing"; exit 1; }
	case "$(call picture_path,$(PICTURE_LAYOUT_DEF))" in /*) echo "$(PICTURE_LAYOUT_DEF) lies outside the checkout"; exit 1;; esac
	mkdir -p $(PICTURE_LAYOUT_DIR)
	PICTURE_DEF=$(abspath $(PICTURE_LAYOUT_DEF)) PICTURE_BANDS_DEF=$(if $(PICTURE_BANDS_DEF),$(abspath $(PICTURE_BANDS_DEF))) \
		PICTURE_NOTE="From $(call picture_path,$(PICTURE_LAYOUT_DEF)) by make picture-layout at commit $(PICTURE_COMMIT)" \
		PICTURE_PNG=$(abspath $(PICTURE_LAYOUT_DIR))/layout_full.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture_labelled.tcl > $(PICTURE_LAYOUT_DIR)/picture.log 2>&1 \
		|| { tail -20 $(PICTURE_LAYOUT_DIR)/picture.log; exit 1; }
	grep -E '^(M7 bands|SRAM macros|Pin group)' $(PICTURE_LAYOUT_DIR)/picture.log
	$(PYTHON) flow/picture_palette.py $(PICTURE_LAYOUT_DIR)/layout_full.png $(PICTURE_LAYOUT_DIR)/layout_labelled.png \
		--description "Labelled layout of $(call picture_path,$(PICTURE_LAYOUT_DEF)), made by make picture-layout (flow/picture_labelled.tcl, flow/picture_palette.py) at commit $(PICTURE_COMMIT)"

# Routing congestion of the placed layout, for judging a floorplan at placement
.PHONY: picture-congestion

picture-congestion:
	test -f $(PICTURE_RESULTS)/3_place.def || { echo "$(PICTURE_RESULTS)/3_place.def is missing"; exit 1; }
	mkdir -p $(REPORTS)/place
	PICTURE_DEF=$(PICTURE_RESULTS)/3_place.def PICTURE_PNG=$(abspath $(REPORTS))/place/congestion_full.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -threads $(NUM_CORES) -exit flow/congestion_picture.tcl > $(REPORTS)/place/congestion_picture.log 2>&1 \
		|| { tail -20 $(REPORTS)/place/congestion_picture.log; exit 1; }
	$(PYTHON) flow/picture_palette.py $(REPORTS)/place/congestion_full.png $(REPORTS)/place/congestion.png --colors 64 \
		--description "Routing congestion of $(call picture_path,$(PICTURE_RESULTS)/3_place.def), made by make picture-congestion at commit $(PICTURE_COMMIT)"
