# The ECO's sources are a copy of the frozen ones with the patches of eco/$(ECO) applied, so that release 1.0's
# RTL, bench and netlist simulations stay as they are and make still rebuilds its database.
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_COPIED := rtl tb sim tests
ECO_RTL_FILES := $(RTL_FILES:%=$(ECO_SRC)/%)
ECO_BENCH_FILES := $(BENCH_FILES:%=$(ECO_SRC)/%)
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_PATCHED := $(ECO_DIR)/src.patched

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_PATCHED)
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_DIR)/src.stamp: FORCE
	@mkdir -p $(ECO_DIR)
	@$(PYTHON) scripts/stamp.py $@ $(shell find $(ECO_COPIED) -type f) $(ECO_PATCHES)

# Each patch must apply exactly, without fuzz. Files whose content is unchanged keep their dates, so that a new
# patch redoes only what reads the files that it changes.
$(ECO_PATCHED): $(ECO_DIR)/src.stamp
	@command -v patch >/dev/null || { echo "eco: the patch program is not installed"; exit 1; }
	@test -n "$(ECO_PATCHES)" || { echo "eco: eco/$(ECO) holds no patch"; exit 1; }
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	cp -r $(ECO_COPIED) $(ECO_SRC).new
	@for file in $(ECO_PATCHES); do \
	    echo "eco: $$file"; patch -p1 -F0 --forward --no-backup-if-mismatch -d $(ECO_SRC).new < $$file || exit 1; \
	done
	@! find $(ECO_SRC).new -name '*.rej' -o -name '*.orig' | grep . || { echo "eco: a patch left rejects"; exit 1; }
	@mkdir -p $(ECO_SRC) && rsync -rc --delete $(ECO_SRC).new/ $(ECO_SRC)/ && rm -rf $(ECO_SRC).new
	touch $@

# the patched copy synthesized with release 1.0's settings, and the reference for its own equivalence runs
$(eval $(call synth_rule,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES)))
$(ECO_SYNTH_DIR)/inputs.stamp: $(ECO_PATCHED)

$(eval $(call reference_rule,$(ECO_DIR)/equiv/reference,$(ECO_RTL_FILES)))
$(ECO_DIR)/equiv/reference/inputs.stamp: $(ECO_PATCHED)

include eco/layout.mk
