# Tools of the project's own checks; the scripts take these command lines as they stand

# flat timing, Tcl script as the last word
CHECKS_TIMER := laypnr -exit

# four-state simulation; {files} is the file list and {top} the testbench
CHECKS_SIMULATOR := poppy sim -nospecify --threads 4 --build-threads 4 -f {files} --top {top}
