# Tool commands

# Synthesize one level: $(call run_synthesis,LEVEL,OUTPUT_FOLDER,SOURCES)
run_synthesis = gatesyn tools/synth.tcl $(1) $(2) $(3)

# Run one layout script on pinned threads: $(call run_layout,SCRIPT,LOG)
run_layout = laypnr -threads 4 -no_splash -exit -log $(2) $(1)

# Prove a synthesized level equal to its RTL: $(call run_proof,LEVEL,SYNTHESIS_FOLDER,SOURCES)
run_proof = bash tools/prove_synthesis.sh $(1) $(2) $(3)

# Write a partition's GDS from its final database: $(call run_gds,FOLDER,LOG)
run_gds = LAYOUT_FOLDER=$(1) laypnr -threads 4 -no_splash -exit -log $(2) tools/write_gds.tcl

# Stream a level's final database to GDS: $(call run_gds,LAYOUT_FOLDER,LOG)
run_gds = LAYOUT_FOLDER=$(1) laypnr -threads 4 -no_splash -exit -log $(2) tools/write_gds.tcl

# Run a simulation from a file list: $(call run_sim,FILE_LIST,TOP)
run_sim = poppy sim -f $(1) --top $(2) --threads 4 --build-threads 4
