# RELEASES 1.0 AND 1.1
# Both are built in a worktree of release 1.1's commit (a shallow clone
# fetches its history first), with a build folder of their own inside it,
# by that commit's own make rules: release 1.0 by whole sign-off runs, release 1.1 by its ECO on release 1.0's routed
# partition and release runs, then the project's checks of both and the
# hand-off of both. Nothing of release 2.0 is read there.
RELEASE_1X_COMMIT := e8e2631
RELEASE_1X := build/release_1x
RELEASE_1X_TREE := $(RELEASE_1X)/tree
RELEASE_1X_MAKE := $(MAKE) --no-print-directory -C $(RELEASE_1X_TREE)

.PHONY: release-1x-tree signoff-1x handoff-1x check-release-1x check-release-1x-bad ci-signoff-1x

release-1x-tree: $(RELEASE_1X)/tree.done

$(RELEASE_1X)/tree.done:
	git rev-parse --verify --quiet $(RELEASE_1X_COMMIT)^{commit} >/dev/null \
	  || { test "$$(git rev-parse --is-shallow-repository)" = true && git fetch --quiet --unshallow; } \
	  || true
	git rev-parse --verify --quiet $(RELEASE_1X_COMMIT)^{commit} >/dev/null \
	  || { echo "commit $(RELEASE_1X_COMMIT) is not in this clone: fetch the whole history"; exit 1; }
	rm -rf $(RELEASE_1X_TREE)
	git worktree prune
	@mkdir -p $(RELEASE_1X)
	git worktree add --detach $(RELEASE_1X_TREE) $(RELEASE_1X_COMMIT)
	touch $@

# Whole sign-off of both releases, their checks and their hand-off, then the
# figures that release 2.0 must not disturb. That commit's own 'make handoff'
# ends on a comparison table that its integration notes gained only in a
# later commit, so the two releases' hand-off rules are called alone.
signoff-1x: release-1x-tree
	$(RELEASE_1X_MAKE) signoff
	$(RELEASE_1X_MAKE) handoff-1.0 handoff-1.1
	$(MAKE) --no-print-directory check-release-1x

handoff-1x: release-1x-tree
	$(RELEASE_1X_MAKE) handoff-1.0 handoff-1.1

check-release-1x:
	python3 scripts/release_1x_check.py $(RELEASE_1X_TREE)

check-release-1x-bad:
	$(call expect_failure,python3 scripts/release_1x_check.py tests/cases/release_1x,'checksum of release 1.0')

# Release 1.1's sources and testbench, judged in the worktree as its own
# continuous integration did.
ci-signoff-1x: release-1x-tree
	$(RELEASE_1X_MAKE) ci-signoff-1.1
