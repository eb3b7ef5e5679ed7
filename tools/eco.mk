# compare points that differ between two netlists: $(call eco_points,folder,top,libraries,clocks,constant inputs)
# The folder holds in/old.v and in/new.v, registers pair by name, and the sweep lists every point that
# differs or stays undecided, in points.txt. The checker runs in the real folder, as for equivalence.
# The whole is one shell command, so that a recipe can repeat it.
eco_points = { echo "input_paths:"; \
  echo "  - ['in/old.v']"; \
  echo "  - ['in/new.v']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(3),'$(realpath $(lib))'))]"; \
  echo "registers: paired"; \
  echo "clock: [$(subst $(space),$(comma) ,$(4))]"; \
  echo "control_rule: off"; \
  echo "constants: {$(subst |, ,$(subst $(space),$(comma) ,$(foreach input,$(5),$(input):|0)))}"; \
  echo "search: points"; \
  echo "max_reported_differences: 1000000"; \
  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
  echo "threads: $(THREADS)"; \
  echo "report_json: report.json"; \
  echo "log_file: equivalence.log"; } > $(1)/job.yaml && \
  ( cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; test $$status -le 2 ) && \
  python3 tools/eco_points.py $(1)/report.json $(1)/points.txt
