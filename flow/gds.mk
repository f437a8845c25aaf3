# Seal ring, fill and density of the chip's GDS

RUN ?= base
THREADS ?= 4

GDS_WORK = build/flow/$(RUN)
SEALED_GDS_INPUT ?= $(GDS_WORK)/results/ihp-sg13g2/seb/base/6_final.gds
SEALED_GDS ?= $(dir $(SEALED_GDS_INPUT))6_final_sealed.gds
DENSITY_DIR ?= $(GDS_WORK)/density
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FILL_MACROS ?= RM_IHPSG13_*

.PHONY: sealed-gds density

# Kit seal ring on the die outline and density fill in the top cell
sealed-gds:
	rm -f $(SEALED_GDS)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r flow/seal_fill.py \
	  -rd in_gds=$(SEALED_GDS_INPUT) -rd out_gds=$(SEALED_GDS) -rd threads=$(THREADS) \
	  -rd macros="$(FILL_MACROS)" > $(SEALED_GDS:.gds=.log) 2>&1 \
	  || { grep -v "Box.destroy" $(SEALED_GDS:.gds=.log) | tail -n 25; exit 1; }
	grep "^\[seal_fill" $(SEALED_GDS:.gds=.log)
	test -s $(SEALED_GDS)

# Kit density rules on the sealed GDS
# The deck's verdict alone is not trusted. Its log must give every layer's global density
# within the limits it prints, and its results database must be complete and hold no marker.
DENSITY_LAYERS = Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
density:
	rm -rf $(DENSITY_DIR)
	mkdir -p $(DENSITY_DIR)
	python3 $(KIT_KLAYOUT)/tech/drc/run_drc.py --path=$(SEALED_GDS) --topcell=seb_chip --run_dir=$(DENSITY_DIR) \
	  --density_only --mp=$(THREADS) --density_thr=$(THREADS) > $(DENSITY_DIR)/run_drc.log 2>&1; \
	  echo $$? > $(DENSITY_DIR)/run_drc.status
	awk -v layers="$(DENSITY_LAYERS)" ' \
	  /Density % =/ { \
	    count = split($$0, part, " : "); text = part[count]; split(text, word, " "); \
	    match(text, /= *[0-9.]+%/); value = substr(text, RSTART + 1, RLENGTH - 2) + 0; \
	    low = match(text, /Min = [0-9.]+/) ? substr(text, RSTART + 6, RLENGTH - 6) + 0 : 0; \
	    high = match(text, /Max = [0-9.]+/) ? substr(text, RSTART + 6, RLENGTH - 6) + 0 : 100; \
	    verdict = (value >= low && value <= high) ? "pass" : "FAIL"; \
	    printf "%s  %-10s %6.2f %%  (%.0f to %.0f %%)\n", verdict, word[1], value, low, high; \
	    seen[word[1]] = 1; failed += verdict == "FAIL" } \
	  END { split(layers, need, " "); \
	    for (i in need) if (!(need[i] in seen)) { print "FAIL  " need[i] " missing from the density report"; failed++ } \
	    exit failed > 0 }' $(DENSITY_DIR)/*_density.log
	awk '/<items>|<items\/>/ { items = 1 } /<\/report-database>/ { complete = 1 } \
	  items && /<category>/ { gsub(/ *<\/?category>|'"'"'/, ""); markers[$$0]++; count++ } \
	  END { for (rule in markers) printf "FAIL  %s: %d markers\n", rule, markers[rule]; \
	    printf "%d density markers\n", count; exit !items || !complete || count > 0 }' $(DENSITY_DIR)/*_density.lyrdb
	test "$$(cat $(DENSITY_DIR)/run_drc.status)" = 0
