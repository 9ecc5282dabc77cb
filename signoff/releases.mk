# RELEASE CHECKSUMS
# make signoff holds the rebuilt netlists and final layouts of releases 1.1 and 1.2 to the sums taken at their
# release. RELEASE_BUILD may name another folder laid out as build/, which is then checked as it stands.
RELEASE_SUMS := signoff/releases.sha256
RELEASE_BUILD ?= build
# RELEASE_MATCH keeps only the listed paths that contain it
RELEASE_MATCH ?=

.PHONY: release_checksums

ifeq ($(RELEASE_BUILD)$(RELEASE_MATCH),build)
release_checksums: $(SYNTH_DIR)/h2c_engine.v $(PNR_DIR)/6_final.gds $(ECO_SRC)/build/synth/h2c_engine.v eco-finish
endif

# The two synthesized netlists alone, which CI rebuilds in about a minute each
.PHONY: release_netlists
release_netlists: $(SYNTH_DIR)/h2c_engine.v $(ECO_SRC)/build/synth/h2c_engine.v
	@$(MAKE) --no-print-directory release_checksums RELEASE_MATCH=synth/h2c_engine.v

# The GDS writer stamps the library and every cell with the time of writing, so a GDS is summed with those
# stamps zeroed
define release_gds_sum
import hashlib, struct, sys
data = memoryview(open(sys.argv[1], "rb").read())
digest = hashlib.sha256()
start = position = 0
while position < len(data):
    length, kind = struct.unpack_from(">HB", data, position)
    if length < 4:
        sys.exit("%s: bad record at byte %d" % (sys.argv[1], position))
    if kind in (0x01, 0x05):
        digest.update(data[start:position + 4])
        digest.update(bytes(length - 4))
        start = position + length
    position += length
    if kind == 0x04:
        break
digest.update(data[start:])
print(digest.hexdigest())
endef

release_checksums: private export RELEASE_GDS_SUM = $(release_gds_sum)
release_checksums:
	@grep -v -e '^#' -e '^$$' $(RELEASE_SUMS) | grep -F -e '$(RELEASE_MATCH)' | { \
	  failed=0; count=0; \
	  while read -r sum path; do \
	    count=$$((count + 1)); \
	    file=$(RELEASE_BUILD)/$${path#build/}; \
	    if ! echo "$$sum" | grep -qxE '[0-9a-f]{64}' || [ "$${path#build/}" = "$$path" ]; then verdict=UNPARSED; \
	    elif [ ! -f "$$file" ]; then verdict=MISSING; \
	    else \
	      case $$path in \
	        *.gds) actual=$$(python3 -c "$$RELEASE_GDS_SUM" "$$file");; \
	        *) actual=$$(sha256sum < "$$file" | cut -c1-64);; \
	      esac; \
	      if [ "$$actual" = "$$sum" ]; then verdict=PASS; else verdict=FAIL; fi; \
	    fi; \
	    [ $$verdict = PASS ] || failed=$$((failed + 1)); \
	    echo "RELEASE $$file $$verdict"; \
	  done; \
	  echo "RELEASE CHECKSUMS $$failed of $$count failed in $(RELEASE_BUILD)"; \
	  test $$count -gt 0 -a $$failed -eq 0; \
	}
