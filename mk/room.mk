# room left in the layout of FLOW_DIR, and a picture of its congestion
ROOM_DB ?= 10_eco
ROOM_SPEF ?= $(FLOW_DIR)/final_slow.spef
ROOM_DEF ?= $(FLOW_DIR)/final.def
ROOM_PATHS ?= 50
ROOM_PICTURE := $(FLOW_DIR)/room_congestion.png
ROOM_PICTURE_LIMIT := 300000

.PHONY: room-report room-picture

room-report:
	@test -d $(FLOW_DIR) || { echo "room report: FAIL, no folder $(FLOW_DIR)"; exit 1; }
	ROOM_DB=$(ROOM_DB) ROOM_SPEF=$(ROOM_SPEF) ROOM_PATHS=$(ROOM_PATHS) $(call layout,scripts/room_report.tcl) > $(FLOW_DIR)/room_report.log 2>&1 \
		|| { grep -h "room report: FAIL\|Error" $(FLOW_DIR)/room_report.log || tail -5 $(FLOW_DIR)/room_report.log; exit 1; }
	cat $(FLOW_DIR)/room_report.txt

# The heat map is drawn only in the picture tool's window mode, which runs offscreen here.
room-picture:
	@test -d $(FLOW_DIR) || { echo "room picture: FAIL, no folder $(FLOW_DIR)"; exit 1; }
	QT_QPA_PLATFORM=offscreen ROOM_DEF=$(ROOM_DEF) ROOM_MAP=$(FLOW_DIR)/room_congestion_map.txt ROOM_PICTURE=$(ROOM_PICTURE) \
		openroad -gui -no_splash -exit scripts/room_picture.tcl > $(FLOW_DIR)/room_picture.log 2>&1 \
		|| { grep -h "room picture: FAIL\|Error" $(FLOW_DIR)/room_picture.log || tail -5 $(FLOW_DIR)/room_picture.log; exit 1; }
	grep "^room picture:" $(FLOW_DIR)/room_picture.log
	@test $$(stat -c %s $(ROOM_PICTURE)) -lt $(ROOM_PICTURE_LIMIT) \
		|| { echo "room picture: FAIL, $(ROOM_PICTURE) is over $(ROOM_PICTURE_LIMIT) bytes"; exit 1; }
