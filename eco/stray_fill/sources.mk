# Release 1.5: patched copies of 1.4's patched RTL and bench
# 1.5 copies the sources, applies the patches of 1.1, 1.3 and 1.4 and then its own, each exactly, with
# no fuzz and no offset.

R15_PATCHES := $(R14_PATCHES) $(R15_HOME)/rtl.patch $(R15_HOME)/bench.patch $(R15_HOME)/bist_select.patch
R15_RTL := $(R15_SRC)/rtl/pli_pkg.sv $(addprefix $(R15_SRC)/,$(filter-out rtl/pli_pkg.sv,$(sort $(wildcard rtl/*.sv))))

.PHONY: r15-sources

r15-sources: $(R15_STAMP)

$(R15_STAMP): $(wildcard rtl/*.sv) $(wildcard tb/*.sv) tb/runs.txt $(R15_PATCHES)
	rm -rf $(R15_SRC)
	mkdir -p $(R15_SRC)
	cp -r rtl tb $(R15_SRC)/
	for patch in $(R15_PATCHES); do \
	  echo "r15: applying $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(R15_SRC) < $$patch > $(R15_SRC)/patch.log 2>&1 \
	    || { cat $(R15_SRC)/patch.log; echo "r15: $$patch does not apply"; exit 1; }; \
	  if grep -q -e 'offset' -e 'fuzz' $(R15_SRC)/patch.log; then cat $(R15_SRC)/patch.log; echo "r15: $$patch applies only with an offset"; exit 1; fi; \
	done
	touch $@
