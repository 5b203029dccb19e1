# ----------------------------------------------------------------------------
# congestion.mk  Congestion picture of the global route
# ----------------------------------------------------------------------------

CONGESTION_ODB ?= build/flow/results/ihp-sg13g2/lualaba/base/5_1_grt.odb
CONGESTION_PNG ?= runs/congestion.png

.PHONY: congestion-picture

# The database is read as it stands. A prerequisite on global-route would
# start the flow whenever a stage before it looks out of date.
congestion-picture:
	@mkdir -p $(dir $(CONGESTION_PNG))
	openroad -python -exit -no_init -no_splash -threads 2 scripts/congestion_png.py \
	  --odb $(CONGESTION_ODB) --png $(CONGESTION_PNG)
