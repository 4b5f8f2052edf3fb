ifndef grades_read
grades_read := 1

# speed grades of the one layout: clk period in ns, and the suffix that names the grade's
# design description, sign-off configurations and hand-off constraints
GRADES := 1200 1300
grade_period_1200 := 0.833
grade_period_1300 := 0.769
grade_suffix_1200 :=
grade_suffix_1300 := _1300

# the 1.4 GHz die is a layout of its own with this one grade, which a check runs at only
# where CHECK_GRADES names it
grade_period_1400 := 0.714
grade_suffix_1400 := _1400
KNOWN_GRADES := $(GRADES) 1400

# the grades that a check runs at, and the label of a run that holds at every grade
CHECK_GRADES ?= $(GRADES)
grade_space := $(subst ,, )
GRADES_LABEL := $(subst $(grade_space),/,$(GRADES))

# shell: period and suffix of $$grade, or the check named $(1) fails
grade_close := )
grade_settings = case "$$grade" in \
  $(foreach g,$(KNOWN_GRADES),$(g)$(grade_close) period=$(grade_period_$(g)); suffix=$(grade_suffix_$(g));;) \
  *$(grade_close) echo "FAIL $(1): '$$grade' is no speed grade ($(KNOWN_GRADES))"; exit 1;; \
  esac

endif
