# ECO SOURCES
# Release 1.1 is an ECO on release 1.0.1, whose sources stay as they are. The
# patches of eco/ are applied to a copy of the RTL, model and bench, which
# stands beside links to the rest of the project, so that the project's own
# rules run on the copy unchanged (make -C $(ECO_SRC) BUILD=...).
ECO_BUILD = $(BUILD)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_COPIED := rtl model tb
ECO_LINKED := Makefile constraints designs doc eco flow runs scripts signoff tests tools

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patches.sha

$(ECO_SRC)/patches.sha: FORCE
	@STAMP_SETTINGS="$(ECO_PATCHES)" $(STAMP) $@.new-input $(ECO_PATCHES) \
	    $(shell find $(ECO_COPIED) -type f | sort)
	@if cmp -s $@.new-input $@; then rm -f $@.new-input; else \
	    rm -rf $(ECO_SRC).tmp && mkdir -p $(ECO_SRC).tmp \
	    && cp -r $(ECO_COPIED) $(ECO_SRC).tmp/ \
	    && for patch in $(ECO_PATCHES); do \
	        patch -s -p1 -d $(ECO_SRC).tmp < $$patch || { echo "FAIL eco-sources: $$patch does not apply"; exit 1; }; \
	    done \
	    && for item in $(ECO_LINKED); do ln -s $(CURDIR)/$$item $(ECO_SRC).tmp/$$item; done \
	    && ln -s $(abspath $(ECO_BUILD)) $(ECO_SRC).tmp/build \
	    && mv $@.new-input $(ECO_SRC).tmp/patches.sha \
	    && rm -rf $(ECO_SRC) && mv $(ECO_SRC).tmp $(ECO_SRC) \
	    && echo "eco-sources: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"; \
	fi
	@ln -sfn ../tech $(ECO_BUILD)/tech && ln -sfn ../wedge $(ECO_BUILD)/wedge
