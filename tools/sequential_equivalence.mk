# Sequential equivalence

SEQUENTIAL_THREADS ?= 4
SEQUENTIAL_WALL ?= 900
SEQUENTIAL_RESET_CYCLES = 10
SEQUENTIAL_INPUTS = tools/sequential_equivalence.mk tools/eqcheck_sequential_job.py

# Registers that no reset sets start alike in both designs, as the two copies of one register do
SEQUENTIAL_UNSET_REGISTERS = coupled

# Verdicts: only 0 is a proof, and 1 a difference
SEQUENTIAL_EQUAL = 0
SEQUENTIAL_DIFFERENT = 1

# Sequential equivalence of two RTL versions of a block from reset:
# $(call SEQUENTIAL_EQUIVALENCE,TOP,GOLDEN_FILES,CANDIDATE_FILES,FOLDER) leaves eqcheck's exit status in
# FOLDER/status and its verdict in FOLDER/run.log, and itself always succeeds once the job has run.
# eqcheck refuses word-level cells in the candidate, so Yosys lowers the candidate's reference to gate cells,
# with its x constants at 0 (a priority mux's unused default).
define SEQUENTIAL_EQUIVALENCE
@rm -rf $(4) && mkdir -p $(4)/in
@echo "sequential equivalence: reference of the golden $(1)"
@gatesyn ref --top $(1) $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	--findings $(4)/in/golden.findings -o $(4)/in/golden.v $(2) > $(4)/golden.log 2>&1 || { tail -20 $(4)/golden.log; exit 1; }
@echo "sequential equivalence: reference of the candidate $(1), lowered to gate cells"
@gatesyn ref --top $(1) $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	--findings $(4)/in/candidate.findings -o $(4)/in/candidate_words.v $(3) > $(4)/candidate.log 2>&1 || { tail -20 $(4)/candidate.log; exit 1; }
@cmp -s $(4)/in/golden.v.boxes $(4)/in/candidate_words.v.boxes || { echo "the two designs have different boxes"; exit 1; }
@yosys -q -l $(4)/lower.log -p "read_verilog -sv -icells $(4)/in/candidate_words.v; hierarchy -top $(1); proc; memory_map; \
	techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $(4)/in/candidate.v" > /dev/null || { tail -20 $(4)/lower.log; exit 1; }
@python3 tools/eqcheck_sequential_job.py --folder $(4) --top $(1) --golden in/golden.v --candidate in/candidate.v \
	--boxes in/golden.v.boxes --clock clk --reset rst_n=0 --reset-cycles $(SEQUENTIAL_RESET_CYCLES) --constant scan_en=0 \
	--unset-registers $(SEQUENTIAL_UNSET_REGISTERS) --wall $(SEQUENTIAL_WALL) --threads $(SEQUENTIAL_THREADS) $(SS_LIBS)
@echo "sequential equivalence: eqcheck at $(SEQUENTIAL_THREADS) threads, at most $(SEQUENTIAL_WALL) s"
@cd $(4) && start=$$(date +%s); eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	echo $$status > status; echo "sequential equivalence: exit status $$status after $$(( $$(date +%s) - start )) s"; \
	grep -h 'Verdict' run.log || echo "sequential equivalence: no verdict in $(4)/run.log"
endef
