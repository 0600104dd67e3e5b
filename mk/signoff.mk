# Every level to GDS, sign-off of each, and the project's own checks on the
# final databases (scripts/signoff_all.sh lists what failed)

FINAL_DBS := PART_DB=$(PART)/9_final.odb TOP_DB=$(TOP)/9_final.odb

.PHONY: signoff scan-flush-part-final check-floorplan-part-final
signoff:
	OWN_CHECKS="reset-x test-reset-x \
	  scan-flush-part-final scan-flush-top test-scan-flush-top \
	  check-slvt-part check-slvt-top test-check-slvt \
	  check-floorplan-part-final cri_top-check-floorplan test-check-floorplan test-check-floorplan-top \
	  sim sim-nslots16 check-targets test-check-targets \
	  flat-timing check-flat test-check-flat" \
	OWN_CHECK_VARS="$(FINAL_DBS)" bash scripts/signoff_all.sh

scan-flush-part-final:
	sh scripts/scan_flush/run.sh --database $(PART)/9_final.odb

check-floorplan-part-final:
	openroad -python -exit scripts/check_floorplan.py cri_part $(PART)/9_final.odb
