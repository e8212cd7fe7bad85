# Functional ECO 2: copies of the frozen RTL, model and testbench with the ECO's patches applied

# The release's rtl/, model/ and tb/ stay as they are, so the ECO's changes live in eco/eco2/ as
# one patch for each folder, applied with `patch -p1` from the copy's root. Every patch is
# required. While one is not written yet, name it in ECO2_UNWRITTEN on the command line (for
# example ECO2_UNWRITTEN="model tb"); a named patch that exists fails as well, so that no
# written patch is left out unseen.
ECO2 := build/eco2
ECO2_PATCHES := rtl model tb
ECO2_UNWRITTEN ?=
ECO2_FROZEN := $(sort $(shell find rtl model tb -type f -not -path '*/__pycache__/*'))

ifneq ($(filter-out $(ECO2_PATCHES),$(ECO2_UNWRITTEN)),)
$(error ECO2_UNWRITTEN may name only $(ECO2_PATCHES), not $(filter-out $(ECO2_PATCHES),$(ECO2_UNWRITTEN)))
endif

# eco2_tree NAME,PATCHES: build/eco2/NAME holds the frozen sources with PATCHES applied. The copy is
# made again whenever the content of a source or a patch changes, or the patches named.
define eco2_tree
ECO2_APPLY_$(1) := $$(filter-out $$(ECO2_UNWRITTEN),$(2))

$(ECO2)/stamps/$(1): $$(ECO2_FROZEN) $$(wildcard $$(addprefix eco/eco2/,$$(addsuffix .patch,$(2)))) eco/eco2.mk FORCE
	$$(call stamp,$$(ECO2_APPLY_$(1)))

$(ECO2)/$(1)/.patched: $(ECO2)/stamps/$(1)
	@for name in $(2); do \
	  if echo " $$(ECO2_UNWRITTEN) " | grep -q " $$$$name "; then \
	    test ! -e eco/eco2/$$$$name.patch || { echo "eco/eco2/$$$$name.patch exists but ECO2_UNWRITTEN names it"; exit 1; }; \
	    echo "eco/eco2/$$$$name.patch not written yet, left out"; \
	  else \
	    test -f eco/eco2/$$$$name.patch || { echo "eco/eco2/$$$$name.patch is missing"; exit 1; }; \
	  fi; \
	done
	rm -rf $(ECO2)/$(1) $(ECO2)/$(1).new
	mkdir -p $(ECO2)/$(1).new
	cp --parents $$(ECO2_FROZEN) $(ECO2)/$(1).new
	@mkdir -p $(ECO2)/logs; for name in $$(ECO2_APPLY_$(1)); do \
	  echo "patch -p1 < eco/eco2/$$$$name.patch"; \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO2)/$(1).new -i $$(CURDIR)/eco/eco2/$$$$name.patch \
	    > $(ECO2)/logs/$(1)_$$$$name.log 2>&1 || { cat $(ECO2)/logs/$(1)_$$$$name.log; exit 1; }; \
	done
	mv $(ECO2)/$(1).new $(ECO2)/$(1)
	touch $$@
endef

# The ECO's sources, and the same RTL under the release's model and testbench
$(eval $(call eco2_tree,src,$(ECO2_PATCHES)))
$(eval $(call eco2_tree,src_frozen_bench,rtl))

# The testbench runs inside a copy with tb/bench.mk as it is, in a build folder of each grade and
# copy. ECO2_BENCH_TARGET picks another of its targets, for example bench-reset-sweeps.
ECO2_BENCH_TARGET ?= bench-top
ECO2_BENCH_PERIOD_NS ?= $(GRADE_PERIOD_NS)

# Netlists of the ECO top of the grade, which the bench runs in place of the RTL. Each tile is the
# grade's routed tile, and the kit's cells are modelled from their Liberty files. Liberty gives the
# clock gate's output no function, so the bench's own model of it stands in.
ECO2_NETLIST_synth := build/flow/sse_top$(GRADE_SUFFIX)/eco2/synth/1_synth.v
ECO2_NETLIST_routed := build/flow/sse_top$(GRADE_SUFFIX)/eco2/results/6_final.v
ECO2_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
ECO2_CELLS := $(ECO2)/cells/cells.v
ECO2_CELL_LIBS := $(call kit_libs,SS)

$(ECO2_CELLS): $(ECO2_CELL_LIBS)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "$(foreach file,$(ECO2_CELL_LIBS),read_liberty -ignore_miss_func $(file);) \
	  write_verilog -noattr $@.new"
	@if cmp -s $@.new $@; then rm -f $@.new; touch $@; else mv -f $@.new $@; fi

# eco2_bench NAME,NETLIST: the bench of build/eco2/NAME, on the RTL or on ECO2_NETLIST_$(NETLIST)
eco2_bench = $(MAKE) --no-print-directory -C $(ECO2)/$(1) -f tb/bench.mk $(ECO2_BENCH_TARGET) \
	BENCH_BUILD=$(CURDIR)/$(ECO2)/bench_$(1)$(if $(2),_$(2))$(GRADE_SUFFIX) BENCH_PERIOD_NS=$(ECO2_BENCH_PERIOD_NS) \
	$(if $(2),BENCH_RTL="$(abspath $(ECO2_CELLS) $(ECO2_NETLIST_$(2)) $(ECO2_TILE_NETLIST))")

.PHONY: eco2-sources eco2-bench eco2-frozen-bench eco2-bench-synth eco2-bench-routed eco2-frozen-bench-synth \
        eco2-frozen-bench-routed \
        eco2-bench-netlists eco2-reset-sweeps

eco2-sources: $(ECO2)/src/.patched

eco2-bench: $(ECO2)/src/.patched
	$(call eco2_bench,src)

# The release's testbench on the ECO's RTL. It fails only in a status check that reads an error
# counter a second time.
eco2-frozen-bench: $(ECO2)/src_frozen_bench/.patched
	$(call eco2_bench,src_frozen_bench)

# The same benches on the netlists, which the flow has built before. A netlist that is missing fails
# the run.
eco2_netlists = @for file in $(ECO2_NETLIST_$(1)) $(ECO2_TILE_NETLIST); do \
	  test -f $$file || { echo "no netlist $$file"; exit 1; }; \
	done

eco2-bench-synth eco2-bench-routed: eco2-bench-%: $(ECO2)/src/.patched $(ECO2_CELLS)
	$(call eco2_netlists,$*)
	$(call eco2_bench,src,$*)

eco2-frozen-bench-synth eco2-frozen-bench-routed: eco2-frozen-bench-%: $(ECO2)/src_frozen_bench/.patched $(ECO2_CELLS)
	$(call eco2_netlists,$*)
	$(call eco2_bench,src_frozen_bench,$*)

# The patched bench at the grade's core period on the RTL and both netlists of the ECO top. Each
# runs when another has failed, and the target fails at the end.
ECO2_BENCH_STEPS := eco2-bench eco2-bench-synth eco2-bench-routed

eco2-bench-netlists:
	@failed=""; \
	for step in $(ECO2_BENCH_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	test -z "$$failed" || { echo "bench steps failed:$$failed"; exit 1; }

# The reset sweeps and cut_requests on the patched copy at the grade's core period. The release
# runs them on its RTL alone, and so does the ECO.
eco2-reset-sweeps: ECO2_BENCH_TARGET := bench-reset-sweeps
eco2-reset-sweeps: $(ECO2)/src/.patched
	$(call eco2_bench,src)
