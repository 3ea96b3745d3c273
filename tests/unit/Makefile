# Unit testbenches: make (passing runs), make negative (every check also seen to fail)
.PHONY: all negative
all:
	./run.sh
negative:
	./run.sh --negative
