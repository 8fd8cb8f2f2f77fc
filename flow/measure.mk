# Measurements of the top's long wires, repair cells and power

MEASURE_BUILD ?= build/measure
MEASURE_ODB ?= build/yaupon_cpa/final.odb
MEASURE_SPEF ?= build/signoff/yaupon_cpa/parasitics/ss_100C_1v60.spef
MEASURE_INSTANCES ?= build/signoff/yaupon_cpa/power/instances.tsv
MEASURE_STAGES ?= $(addprefix build/yaupon_cpa/,5_place.odb 5_bands.odb 5_spares.odb 6_cts.odb 7_grt.odb 8_route.odb 8_eco.odb 8_sram.odb final.odb)
MEASURE_PARTITION_ODB ?= build/pe_cluster/final.odb
MEASURE_PARTITION_STAGES ?= $(addprefix build/pe_cluster/,5_place.odb 5_spares.odb 6_cts.odb 7_grt.odb 8_route.odb final.odb)
MEASURE_THREADS ?= 4
MEASURE_ENV = KIT_DIR=$(YAUPON_KIT) PE_CLUSTER_VIEWS=$(PE_CLUSTER_VIEWS) FLOW_HOME=$(FLOW_HOME)

.PHONY: measure-wires measure-census measure-power

measure-wires:
	mkdir -p $(MEASURE_BUILD)
	set -o pipefail; env $(MEASURE_ENV) WIRE_ODB=$(MEASURE_ODB) WIRE_SPEF=$(MEASURE_SPEF) WIRE_REPORT=$(MEASURE_BUILD)/wires.txt \
		openroad -no_init -threads $(MEASURE_THREADS) -exit scripts/wire_estimates.tcl | tee $(MEASURE_BUILD)/wires.log

measure-census:
	mkdir -p $(MEASURE_BUILD)
	set -o pipefail; CENSUS_ODB=$(MEASURE_ODB) CENSUS_STAGES="$(MEASURE_STAGES)" CENSUS_CLASSES=$(MEASURE_BUILD)/classes.tsv \
		openroad -no_init -threads $(MEASURE_THREADS) -exit scripts/cell_census.tcl | tee $(MEASURE_BUILD)/census.log
	set -o pipefail; CENSUS_ODB=$(MEASURE_PARTITION_ODB) CENSUS_STAGES="$(MEASURE_PARTITION_STAGES)" \
		openroad -no_init -threads $(MEASURE_THREADS) -exit scripts/cell_census.tcl | tee $(MEASURE_BUILD)/census_pe_cluster.log

# The classes come from the census of the same database.
measure-power: measure-census
	set -o pipefail; python3 scripts/power_classes.py --instances $(MEASURE_INSTANCES) --classes $(MEASURE_BUILD)/classes.tsv \
		| tee $(MEASURE_BUILD)/power.txt
