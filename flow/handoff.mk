HANDOFF = build/handoff$(RELEASE_SUFFIX)
HANDOFF_SIGNOFF = build/signoff

# the ECO's manifest also names the base databases that the ECO started from
HANDOFF_ARGUMENTS = $(RELEASE_TOP_RESULTS) $(RELEASE_ENGINE_RESULTS) $(RELEASE_ENGINE_VIEWS) $(HANDOFF_SIGNOFF) $(HANDOFF)
ifeq ($(RELEASE_VARIANT),eco)
HANDOFF_ARGUMENTS += $(TOP_RESULTS) $(ENGINE_RESULTS)
endif

.PHONY: pinlist

# views for the package and the next level, from the final layouts and sign-off as they are. Nothing is
# rebuilt here, because the layouts take hours; a missing input fails the target.
handoff:
	scripts/handoff/run.sh $(HANDOFF_ARGUMENTS)

pinlist:
	scripts/pinlist.tcl $(RELEASE_TOP_RESULTS)/6_final.odb doc/pinlist.rst
