# Place and route tool

PNR_THREADS := 4
PNR := laypnr -threads $(PNR_THREADS) -no_splash -exit
