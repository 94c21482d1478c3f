PICTURE_DB ?= build/flow/final/vsync.odb
PICTURE_DIR ?= build/pictures
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: pictures

# placement and clock network of the database, cell by cell
$(PICTURE_DIR)/picture_cells.tsv: $(PICTURE_DB) scripts/pictures.tcl scripts/cell_groups.tcl
	@mkdir -p $(PICTURE_DIR)
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) PICTURE_DB=$< PICTURE_DATA=$@.part \
	  openroad -no_init -exit scripts/pictures.tcl > $(PICTURE_DIR)/pictures.log 2>&1 \
	  || { tail -5 $(PICTURE_DIR)/pictures.log; exit 1; }
	mv $@.part $@

# the placement coloured by unit, and the clock tree with its gates
pictures: $(PICTURE_DIR)/picture_cells.tsv scripts/pictures.py
	$(PICTURE_PYTHON) scripts/pictures.py $< $(PICTURE_DIR)/placement_units.png $(PICTURE_DIR)/clock_tree.png
	@ls -l $(PICTURE_DIR)/placement_units.png $(PICTURE_DIR)/clock_tree.png
