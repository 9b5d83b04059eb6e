# =============================================================================
# masks.mk  Mask layers that revision B changes
# =============================================================================

MASK_A_GDS    ?= build/flow/orfs/results/asap7/wakatipu_tlr/base/6_final.gds
MASK_B_GDS    ?= build/revb/results/6_final.gds
MASK_REPORT   ?= build/masks/mask_layers.txt
MASK_TOP      ?= wakatipu_tlr
MASK_KIT      ?= $(FLOW_HOME)/platforms/asap7/KLayout
MASK_NEGATIVE ?= build/checks/negative/masks
PYTHON_EXE    ?= /opt/eda/bin/python

# The comparison runs beside the layout flow, on CPUs of its own.
MASK_PIN      ?= taskset -c 8-11

# The DEF reader draws the placement blockages on a layer that the kit's map
# does not number, and gives it the next free number, 31/0 in this flow. It is
# named here, so that it is classified with the base layers and not refused.
MASK_LAYERS   ?= 31/0=PLACEMENT_BLK

MASK_CMD = $(MASK_PIN) $(PYTHON_EXE) scripts/mask_layers.py --kit $(MASK_KIT) \
             $(foreach layer,$(MASK_LAYERS),--layer $(layer))

.PHONY: masks check-negative-masks

# -----------------------------------------------------------------------------
# Mask layers of revision B
# -----------------------------------------------------------------------------
masks: $(MASK_A_GDS) $(MASK_B_GDS)
	$(MASK_CMD) $(MASK_A_GDS) $(MASK_B_GDS) $(MASK_TOP) $(MASK_REPORT) --csv $(basename $(MASK_REPORT)).csv

# -----------------------------------------------------------------------------
# Negative check
# -----------------------------------------------------------------------------
# The comparison must fail on a revision B with one logic cell moved, and
# pass the control, a copy of revision A with one M3 box added, as M3 alone.
check-negative-masks: $(MASK_A_GDS)
	@rm -rf $(MASK_NEGATIVE) && mkdir -p $(MASK_NEGATIVE)
	@$(MASK_PIN) $(PYTHON_EXE) tests/cases/mask_moved_cell.py --kit $(MASK_KIT) \
	    $(MASK_A_GDS) $(MASK_TOP) $(MASK_NEGATIVE) > $(MASK_NEGATIVE)/case.log 2>&1 \
	    || { echo "negative: the moved-cell case was not built"; tail -5 $(MASK_NEGATIVE)/case.log; exit 1; }
	@sed 's/^/    | /' $(MASK_NEGATIVE)/case.log
	@if $(MASK_CMD) $(MASK_A_GDS) $(MASK_NEGATIVE)/moved_cell.gds $(MASK_TOP) \
	        $(MASK_NEGATIVE)/moved_cell.txt > /dev/null 2>&1; then \
	    echo "negative: the mask comparison passed a moved cell"; status=1; \
	elif grep -q '^MASKS FAIL: base layers differ' $(MASK_NEGATIVE)/moved_cell.txt; then \
	    echo "negative: the mask comparison failed on the moved cell as expected"; status=0; \
	else \
	    echo "negative: the mask comparison failed for another reason"; status=1; \
	fi; \
	grep -e '^MASKS' -e '^Metal layers that' $(MASK_NEGATIVE)/moved_cell.txt | sed 's/^/    | /'; \
	if $(MASK_CMD) $(MASK_A_GDS) $(MASK_NEGATIVE)/metal_only.gds $(MASK_TOP) \
	        $(MASK_NEGATIVE)/metal_only.txt > /dev/null 2>&1 \
	    && grep -qx 'MASKS metal-only: M3' $(MASK_NEGATIVE)/metal_only.txt; then \
	    echo "negative: the control passed as a change of M3 alone as expected"; \
	else \
	    echo "negative: the control did not pass as a change of M3 alone"; status=1; \
	fi; \
	grep -e '^MASKS' -e ' differs$$' -e ' texts differ$$' $(MASK_NEGATIVE)/metal_only.txt | sed 's/^/    | /'; \
	exit $$status
