# pictures of the routed layout for the README
PICTURE_PYTHON := $(or $(PYTHON_EXE),python3)
PICTURE_WIDTH := 900

.PHONY: picture-plan picture-clock

# floorplan with the SRAMs, pins, power straps, spare groups and a faint
# signal density
picture-plan: final
	$(PICTURE_PYTHON) flow/scripts/plan_picture.py $(FINAL_DEF) $(FINAL)/plan.png \
	  --platform $(PLATFORM_DIR) --width $(PICTURE_WIDTH) --spares

# clock trees over the cell placement
picture-clock: final
	$(PICTURE_PYTHON) flow/scripts/plan_picture.py $(FINAL_DEF) $(FINAL)/clock.png \
	  --platform $(PLATFORM_DIR) --width $(PICTURE_WIDTH) --clock
