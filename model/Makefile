.PHONY: all check bad delay

all: check

check:
	./run.sh check

# expected to fail: each run holds one fault and must end in a counterexample
bad:
	./run.sh bad

delay:
	./run.sh delay
