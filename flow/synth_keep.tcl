# Lane hierarchy for synthesis

# Keep every lane a module of its own, so that equal registers of different lanes are never merged. The slang front end
# names each instance's module after its path (snowcap_lane$...), so the lanes are found by pattern.
select -assert-min 1 {snowcap_lane$*}
setattr -mod -set keep_hierarchy 1 {snowcap_lane$*}
