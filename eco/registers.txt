u_apb.error_address[*]_reg
u_apb.error_unit_number[*]_reg
u_apb.error_store_form_reg
u_apb.error_update_form_reg
