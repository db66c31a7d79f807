# Tool commands

# Synthesize one level: $(call run_synthesis,LEVEL,OUTPUT_FOLDER,SOURCES)
run_synthesis = gatesyn tools/synth.tcl $(1) $(2) $(3)

# Run one layout script on pinned threads: $(call run_layout,SCRIPT,LOG)
run_layout = laypnr -threads 4 -no_splash -exit -log $(2) $(1)

# Prove a synthesized level equal to its RTL: $(call run_proof,LEVEL,SYNTHESIS_FOLDER,SOURCES)
run_proof = bash tools/prove_synthesis.sh $(1) $(2) $(3)
