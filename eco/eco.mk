# A1, the metal-only respin, as patches in eco/ on a copy of the project
#   make a1-bench    copies in build/a1/ of A1 with Change 1, and with Changes 1
#                    and 2, each with its RTL, model, cases and testbenches
#                    patched; the model self-test, the case generator, the
#                    slice bench (Change 1) and the top bench (both)

.PHONY: a1-bench
a1-bench:
	@A1_OUT=$(BUILD)/a1 bash eco/a1_bench.sh
