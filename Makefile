# ============================================================================
# Makefile
# Build, test and implementation stages
# ============================================================================

SHELL    := /bin/bash
export TMPDIR := /tmp
STAGE    := python3 scripts/stage.py
SUMMARY  := python3 scripts/timing_summary.py
SEED     ?= 1
SEEDS    ?= 1 2 3 4

RTL_DIRS := rtl/lib rtl/wrap rtl/ingress rtl/egress rtl/sram rtl/host rtl/core rtl/top

.PHONY: ci lint unit model-tests sim synth resets pack mutants pnr seeds bitstream ooc model \
        full-length full clean

# ---- Continuous integration -------------------------------------------------

ci: lint model-tests unit sim synth pack mutants resets

lint:
	scripts/lint.sh

model-tests:
	python3 -m pytest -q -m "not slow" tests

unit:
	scripts/run_units.sh

sim:
	bash tb/top/run.sh ci

# Each planted fault of tests/mutations.tsv must make its check fail.
mutants:
	python3 scripts/mutate.py run

# ---- FPGA implementation ----------------------------------------------------

synth:
	$(STAGE) synth --in $(RTL_DIRS) fpga/synth.sh --out build/synth/dm_top.json -- \
	    bash fpga/synth.sh

# A reset finding that fpga/reset_safe.txt does not list fails the stage.
resets: synth
	$(STAGE) resets --in build/synth/dm_top.json scripts/check_resets.py fpga/reset_safe.txt \
	    --out build/synth/resets.txt -- \
	    bash -c "set -o pipefail; python3 scripts/check_resets.py | tee build/synth/resets.txt"

pack: synth
	$(STAGE) pack --in build/synth/dm_top.json fpga/pins.lpf fpga/pnr.sh \
	    --out build/pack/report.json -- bash fpga/pnr.sh pack

pnr: synth
	$(STAGE) pnr-$(SEED) --in build/synth/dm_top.json fpga/pins.lpf fpga/pnr.sh fpga/clocks.py \
	    fpga/floorplan.py fpga/regions.py fpga/congestion.py scripts/timing_summary.py scripts/check_crossings.py \
	    --out build/pnr/seed$(SEED)/report.json -- bash fpga/pnr.sh route $(SEED)

# Every seed's route stage is waited on by itself, and any failure (a missed
# clock, a crossing over its bound, a crossing check that cannot run) fails the
# target after the summary.
seeds: synth
	@pids=""; for seed in $(SEEDS); do \
	    $(MAKE) --no-print-directory pnr SEED=$$seed & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	$(SUMMARY) $(foreach s,$(SEEDS),build/pnr/seed$(s)/report.json) || failed=1; \
	if [ $$failed != 0 ]; then echo "seeds: a route stage failed" >&2; fi; \
	exit $$failed

# The bitstream is packed from the routed configuration of SEED, whether or not
# that route met timing; the route's own stage reports the timing.
bitstream:
	$(STAGE) bitstream --in build/pnr/seed$(SEED)/dm_top.config \
	    --out build/pnr/seed$(SEED)/dm_top.bit -- \
	    ecppack --compress build/pnr/seed$(SEED)/dm_top.config build/pnr/seed$(SEED)/dm_top.bit

# Every unit runs, and a missed clock fails the stage, listed or not.
ooc:
	python3 fpga/ooc/timing.py stage

model:
	bash murphi/run.sh

# ---- Full-size results, outside CI ------------------------------------------

full-length:
	bash tb/top/run.sh full

# A reset finding or a missed clock out of context or on the seeds still lets
# the later stages run, and then fails the target. A failed long run still
# lets the models run.
full: lint model-tests unit sim
	$(MAKE) resets; resets=$$?; \
	$(MAKE) ooc; ooc=$$?; \
	$(MAKE) seeds; seeds=$$?; \
	$(MAKE) bitstream && $(MAKE) -k full-length model && exit $$((resets || ooc || seeds))

clean:
	rm -rf build/*
