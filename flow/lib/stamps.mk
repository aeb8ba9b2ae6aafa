# Each step below waits on a stamp of the content of what it reads first: the files that
# the level's config lists under stamp_files.STEP, and for the first step of a stage the
# settings that ORFS shows that stage. A stamp is rewritten only when that content changes,
# so a touch or a fresh clone starts nothing. Later steps follow by ORFS's own dates.
stage_results = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)
stamp_dir = $(WORK_HOME)/stamps/$(or $(FLOW_VARIANT),base)
stamp_command_line = $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(name)))

stamp_steps = 1_1_yosys_canonicalize.rtlil:synth 1_synth.odb 2_1_floorplan.odb:floorplan \
  3_1_place_gp_skip_io.odb:place 3_3_place_gp.odb 3_5_place_dp.odb 4_1_cts.odb:cts \
  5_1_grt.odb:grt 5_2_route.odb:route 5_3_fillcell.odb 6_1_fill.odb:final 6_1_merged.gds

# The stamp runs under make -n too (+), so that a dry run shows only what would really run.
# A dry run after an edit therefore already records it.
define stamp_rule
$(stage_results)/$(1): $(stamp_dir)/$(basename $(1)).sha
$(stamp_dir)/$(basename $(1)).sha: stamp-check
	+@$$(PYTHON_EXE) flow/lib/stamp.py $(if $(2),--stage $(2) --command-line '$$(stamp_command_line)') $$@ $$(stamp_files.$(basename $(1)))
endef

$(foreach step,$(stamp_steps),$(eval $(call stamp_rule,$(word 1,$(subst :, ,$(step))),$(word 2,$(subst :, ,$(step))))))

# The project's make hands ORFS every stamped file as old (--assume-old), which stops the
# clock period for synthesis following the constraints, so it follows their stamp instead.
$(stage_results)/clock_period.txt: $(stamp_dir)/1_1_yosys_canonicalize.sha

.PHONY: stamp-check
stamp-check:
