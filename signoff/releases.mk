# RELEASE CHECKSUMS
# Holds a build folder's netlists and final layouts to the sums taken at a release: make release_checksums
# RELEASE_BUILD=folder, where the folder is laid out as build/ and holds that release's build.
RELEASE_SUMS := signoff/releases.sha256
RELEASE_BUILD ?= build
# RELEASE_MATCH keeps only the listed paths that contain it
RELEASE_MATCH ?=

.PHONY: release_checksums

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
