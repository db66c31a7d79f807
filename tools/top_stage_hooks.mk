# Tool calls of the top's stages

# The router and its scripts get 4 threads on the shared machine.
TOP_PNR     := laypnr -threads 4 -no_splash -exit
TOP_PICTURE := QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_splash -exit
