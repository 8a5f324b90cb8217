# every hold arc of the model dropped
/timing_type : hold_rising;/d
